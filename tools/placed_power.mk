# Commands of the layout tool and the simulator for the placed power check

include tools/simulator.mk

# $(call power_netlist,DATABASE,NETLIST,DEF)
power_netlist = env NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_DEF=$(3) $(PNR) flow/power_netlist.tcl

# $(call power_parasitics,DATABASE,FOLDER): FOLDER/typ_1p20V_25C.spef of a routed database
power_parasitics = env PARASITICS_DB=$(1) PARASITICS_OUT=$(2) $(PNR) flow/power_parasitics.tcl

# $(call power_bench,FILES,PLUSARG_FILE,STATUS): the partition's bench on a netlist from X
# The bench has no timescale of its own. After the cell models it would take their 10 ps
# precision, which rounds the half period of 4.3478 ns to 4.35 ns, so its files come first and
# get 1 ps, as in sign-off's run. Times of the simulator are then counted in ps.
power_bench = $(call gate_sim,hma_chan_tb,--timescale 1ns/1ps $(1),$(2)) --status $(3) --status-ended

# $(call power_activity,FILES,PLUSARG_FILE,STATUS,SAIF,SCOPE,FROM_PS,TO_PS): the same run,
# recording the nets of SCOPE from FROM_PS and stopped at TO_PS
power_activity = $(call power_bench,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) \
  --activity-from $(6) -timeout $(7)

# $(call power_stop,STATUS): "stopped PS" where the run ended at its time limit, as the activity
# run must; nothing otherwise
power_stop = sed -n 's/^timeout \([0-9][0-9]*\)$$/stopped \1/p' $(1)
