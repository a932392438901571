#!/usr/bin/env bash
# make with none of the variables of a make around it, for a command that the sign-off command
# runs inside make signoff, whose variables would name another build and release
exec env -i PATH="$PATH" HOME="${HOME:-/tmp}" TMPDIR="${TMPDIR:-/tmp}" \
  ${PDK_ROOT:+PDK_ROOT="$PDK_ROOT"} ${FLOW_HOME:+FLOW_HOME="$FLOW_HOME"} ${PYTHON_EXE:+PYTHON_EXE="$PYTHON_EXE"} \
  make "$@"
