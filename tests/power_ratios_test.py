#!/usr/bin/env python3
"""The power ratio script on tiny made-up reports: it must pass good ones and refuse bad ones."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "power_ratios.py")
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hma_top.sv")

# Instance, then power in mW for workload, two_channel and idle. The pass-through takes the same
# power in every run, so the ratios pass only when it is left out (idle 7/70, two-channel 35/70).
GOOD = [
    ("u_readout.state_reg", 10.0, 5.0, 1.0),
    ("u_coverage.g_bank[0].u_bank.u_ram.u_macro", 20.0, 10.0, 2.0),
    ("u_chan0", 40.0, 20.0, 4.0),
    ("u_passthrough.north_stage[0]$_DFF_PP0_", 30.0, 30.0, 30.0),
]


# Partition instances at the top, as the top's report lists them, with a power that must not count
PARTITIONS = [(f"u_chan{channel}", 14.66, 14.66, 14.66) for channel in range(4)]

# The top's own cells in the per-level case (full 10 + 4 x 20 = 90, two-channel 6 + 2 x 20 + 2 x 1
# = 48, idle 2 + 4 x 1 = 6), and the partition's own runs
TOP_OWN = [
    ("u_readout.state_reg", 4.0, 2.0, 1.0),
    ("u_coverage.g_bank[0].u_bank.u_ram.u_macro", 6.0, 4.0, 1.0),
    ("u_passthrough.north_stage[0]$_DFF_PP0_", 30.0, 30.0, 30.0),
]
CHAN = [
    ("u_background.term_reg", 5.0, 5.0, 0.25),
    ("g_bank[0].u_bank.u_ram.u_macro", 15.0, 15.0, 0.75),
]

# Repeaters of the pass-through's clock and input, and one buffer that also drives a flop of the
# top's own, which must stay counted
REPEATERS = [
    ("clkbuf_0_pt_clk", 3.0, 3.0, 3.0),
    ("input7", 2.0, 2.0, 2.0),
    ("fanout3", 5.0, 2.5, 0.5),
]


def cell_of(name):
    if "passthrough" in name:
        return "sg13g2_sdfrbpq_1 \\{0}  (.CLK(pt_clock), .D(pt_data), .Q(pt_out[0]), .RESET_B(fanout_net))"
    if name.startswith("u_chan"):
        return "hma_chan {0} (.core_clk(core_clk), .bg_haze({{fanout_net, net5}}))"
    if "u_macro" in name:
        return "RM_IHPSG13_2P_1024x32_c2_bm_bist \\{0}  (.A_CLK(core_clk), .A_DIN({{net1, net2}}))"
    if name == "clkbuf_0_pt_clk":
        return "sg13g2_buf_16 {0} (.A(pt_clk), .X(pt_clock))"
    if name == "input7":
        return "sg13g2_buf_2 {0} (.A(pt_in[0]), .X(pt_data))"
    if name == "fanout3":
        return "sg13g2_buf_4 {0} (.A(core_rst_n), .X(fanout_net))"
    return "sg13g2_dfrbpq_1 \\{0}  (.CLK(core_clk), .D(net1), .Q(net2), .RESET_B(fanout_net))"


def write_netlist(folder, rows):
    """A final netlist of the top with the rows' instances."""
    path = os.path.join(folder, "layout")
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "final.v"), "w") as handle:
        handle.write("module hma_top (core_clk, core_rst_n, pt_clk, pt_in, pt_out);\n input core_clk;\n"
                     " input core_rst_n;\n input pt_clk;\n input [191:0] pt_in;\n output [191:0] pt_out;\n\n"
                     " wire net1;\n")
        for row in rows:
            handle.write(" " + cell_of(row[0]).format(row[0]) + ";\n")
        handle.write("endmodule\n")


def write(folder, run, rows, header="instance\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw", column=None):
    path = os.path.join(folder, run, "power")
    os.makedirs(path, exist_ok=True)
    index = {"workload": 1, "two_channel": 2, "idle": 3}[run]
    with open(os.path.join(path, "instances.tsv"), "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            value = row[index] if column is None else column(row, index)
            handle.write(f"{row[0]}\t0\t0\t0\t{value}\n")
    if run == "workload":
        write_netlist(os.path.join(folder, run), rows)
    return os.path.join(folder, run)


def run(folder, chan_runs=(), **paths):
    arguments = [sys.executable, SCRIPT, "--rtl", RTL]
    for run_name in ("workload", "two_channel", "idle"):
        option = run_name.replace("_", "-")
        arguments += [f"--{option}", paths.get(run_name, os.path.join(folder, run_name))]
        if run_name in chan_runs:
            arguments += [f"--chan-{option}", os.path.join(folder, "chan", run_name)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def case(name, rows=GOOD, expect=0, words="", **options):
    with tempfile.TemporaryDirectory() as folder:
        for run_name in ("workload", "two_channel", "idle"):
            write(folder, run_name, rows if run_name != options.get("odd_run") else options["odd_rows"],
                  **options.get("write", {}))
        chan_runs = ()
        if options.get("chan_rows"):
            chan_runs = options.get("chan_runs", ("workload", "two_channel", "idle"))
            for run_name in chan_runs:
                write(os.path.join(folder, "chan"), run_name, options["chan_rows"])
        if options.get("remove"):
            os.remove(os.path.join(folder, options["remove"]))
        code, text = run(folder, chan_runs)
    good = code == expect and words in text
    print(f"power-ratios-test: {name}: exit {code}, {'as expected' if good else 'WRONG'}")
    if not good:
        print(text)
    return good


def main():
    results = [
        case("good reports pass with the pass-through left out", words="idle / workload = 10.0%"),
        case("idle at 20% fails", expect=1, words="idle / workload = 20.0%",
             rows=[row if not row[0].startswith("u_readout") else (row[0], 10.0, 5.0, 8.0) for row in GOOD]),
        case("a missing report", expect=2, remove="idle/power/instances.tsv", words="cannot read"),
        case("a power that is not a number", expect=2, words="is not a number",
             write={"column": lambda row, index: "n/a" if row[0] == "u_chan0" else row[index]}),
        case("a header without a total column", expect=2, words="no single instance column",
             write={"header": "instance\tinternal_mw\tswitching_mw\tleakage_mw\tpeak_mw"}),
        case("no pass-through instance", expect=2, words="no instance name contains u_passthrough",
             rows=[row for row in GOOD if "passthrough" not in row[0]]),
        case("reports of different netlists", expect=2, words="other instances",
             odd_run="idle", odd_rows=GOOD[1:]),
        case("a total column without a unit", expect=2, words="gives no unit",
             write={"header": "instance\tinternal\tswitching\tleakage\ttotal"}),
        case("a missing final netlist", expect=2, remove="workload/layout/final.v", words="cannot read"),
        case("repeaters that serve only the pass-through are left out", rows=GOOD + REPEATERS,
             words="2 repeaters 5.000), 42.500 mW in all, 7.500 mW counted"),
        case("per level: each partition at its own run, disabled channels at the idle run",
             rows=TOP_OWN + PARTITIONS, chan_rows=CHAN,
             words="two_channel / workload = 53.3% (limit 65%) PASS\npower ratios PASS"),
        case("per level: idle at 6.7%", rows=TOP_OWN + PARTITIONS, chan_rows=CHAN, words="idle / workload = 6.7%"),
        case("per level: the disabled channels take the idle run's power", expect=1,
             rows=TOP_OWN + PARTITIONS, chan_rows=[(name, full, two, 10 * idle) for name, full, two, idle in CHAN],
             words="two_channel / workload = 73.3% (limit 65%) FAIL"),
        case("per level: a partition run not given", expect=2, rows=TOP_OWN + PARTITIONS, chan_rows=CHAN,
             chan_runs=("workload", "idle"), words="needs all three runs"),
        case("per level: a partition report missing", expect=2, rows=TOP_OWN + PARTITIONS, chan_rows=CHAN,
             remove="chan/two_channel/power/instances.tsv", words="cannot read"),
        case("per level: the top's report without the partitions", expect=2, rows=TOP_OWN, chan_rows=CHAN,
             words="does not list u_chan0"),
    ]
    print(f"power-ratios-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
