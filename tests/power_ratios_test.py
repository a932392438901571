#!/usr/bin/env python3
"""The power ratio script on tiny made-up reports: it must pass good ones and refuse bad ones."""

import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "power_ratios.py")
RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "hma_top.sv")

CASES = ("workload", "two_channel", "idle")
WINDOWS = {"workload": (1000.0, 3000.0), "two_channel": (1100.0, 2900.0), "idle": (900.0, 2800.0)}
HEADER = "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"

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
# = 48, idle 2 + 4 x 1 = 6), the partition's own runs as channel 0, and its two-channel runs as
# the disabled channels 1 and 3
TOP_OWN = [
    ("u_readout.state_reg", 4.0, 2.0, 1.0),
    ("u_coverage.g_bank[0].u_bank.u_ram.u_macro", 6.0, 4.0, 1.0),
    ("u_passthrough.north_stage[0]$_DFF_PP0_", 30.0, 30.0, 30.0),
]
CHAN = [
    ("u_background.term_reg", 5.0, 5.0, 0.25),
    ("g_bank[0].u_bank.u_ram.u_macro", 15.0, 15.0, 0.75),
]
DISABLED = [
    ("u_background.term_reg", 0.0, 0.5, 0.0),
    ("g_bank[0].u_bank.u_ram.u_macro", 0.0, 0.5, 0.0),
]

# Repeaters of the pass-through's clock and input, and one buffer that also drives a flop of the
# top's own, which must stay counted
REPEATERS = [
    ("clkbuf_0_pt_clk", 3.0, 3.0, 3.0),
    ("input7", 2.0, 2.0, 2.0),
    ("fanout3", 5.0, 2.5, 0.5),
]

# Static drop of each rail at full load in percent, at the limits of each level: at 1.25 x
# they add up to exactly the 2% limit
TOP_DROP = {"VDD": 1.2, "VSS": 0.9}
CHAN_DROP = {"VDD": 0.4, "VSS": 0.3}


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


def write(folder, case, rows, level, header=HEADER, column=None, drops=None):
    """A run's folder: power/instances.tsv, report.json, and the top's final netlist on its workload."""
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    index = CASES.index(case) + 1
    total = 0.0
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            value = row[index] if column is None else column(row, index)
            total += value if isinstance(value, float) else 0.0
            fields = [row[0], cell_of(row[0]).split()[0], 0, 0, 0, value]
            if "\tcell\t" not in header:
                del fields[1]
            handle.write("\t".join(str(field) for field in fields) + "\n")
    start, end = WINDOWS[case]
    power = {"status": "pass",
             "items": [{"name": "total", "status": "pass",
                        "text": f"{total:.4g} mW on the run test={case}, mode func, corner typ_1p20V_25C"}],
             "figures": {"power_mw": {"value": total}},
             "notes": ["activity comes from a run without cell delays, so glitch power is left out",
                       f"activity is counted from {start} to {end} ns of the run's 4000"]}
    report = {"name": "hma_top" if level == "top" else "hma_chan", "checks": {"power": power},
              "inputs": {f"build/{level}/route.def": f"{level}layout", "rtl/hma_chan.sv": "rtl"}}
    if drops:
        report["checks"]["ir"] = {"status": "pass", "items": [
            {"name": f"drop/{rail}", "status": "pass", "text": f"{percent} % (at most 1), {12 * percent:.3f} mV at x (1, 2)"}
            for rail, percent in drops.items()]}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    if level == "top" and case == "workload":
        write_netlist(folder, rows)


def edit_report(folder, change):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    change(report)
    with open(path, "w") as handle:
        json.dump(report, handle)


def case(name, rows=GOOD, expect=0, words="", chan_rows=None, disabled_rows=None, disabled=("u_chan1", "u_chan3"),
         report=False, tweak=None, report_words=(), **options):
    with tempfile.TemporaryDirectory() as folder:
        arguments = [sys.executable, SCRIPT, "--rtl", RTL]
        for run_name in CASES:
            path = os.path.join(folder, "top", run_name)
            write(path, run_name, rows if run_name != options.get("odd_run") else options["odd_rows"], "top",
                  drops=TOP_DROP if run_name == "workload" else None, **options.get("write", {}))
            arguments += [f"--{run_name.replace('_', '-')}", path]
        if chan_rows:
            for run_name in options.get("chan_runs", CASES):
                path = os.path.join(folder, "chan", run_name)
                write(path, run_name, chan_rows, "chan", drops=CHAN_DROP if run_name == "workload" else None)
                arguments += [f"--chan-{run_name.replace('_', '-')}", path]
            for channel in disabled:
                path = os.path.join(folder, "chan", f"two_channel-{channel}")
                write(path, "two_channel", disabled_rows or DISABLED, "chan")
                arguments += ["--chan-disabled", f"{channel}={path}"]
        if report:
            arguments += ["--report", os.path.join(folder, "power.rst")]
        if tweak:
            tweak(folder)
        result = subprocess.run(arguments, capture_output=True, text=True)
        text = result.stdout + result.stderr
        written = ""
        if report and os.path.exists(os.path.join(folder, "power.rst")):
            with open(os.path.join(folder, "power.rst")) as handle:
                written = handle.read()
    good = result.returncode == expect and words in text and all(words in written for words in report_words)
    print(f"power-ratios-test: {name}: exit {result.returncode}, {'as expected' if good else 'WRONG'}")
    if not good:
        print(text)
        print(written)
    return good


def remove(path):
    return lambda folder: os.remove(os.path.join(folder, path))


def main():
    per_level = {"rows": TOP_OWN + PARTITIONS, "chan_rows": CHAN}
    results = [
        case("good reports pass with the pass-through left out", words="idle / workload = 10.0%"),
        case("idle at 20% fails", expect=1, words="idle / workload = 20.0%",
             rows=[row if not row[0].startswith("u_readout") else (row[0], 10.0, 5.0, 8.0) for row in GOOD]),
        case("a missing report", expect=2, tweak=remove("top/idle/power/instances.tsv"), words="cannot read"),
        case("a power that is not a number", expect=2, words="is not a number",
             write={"column": lambda row, index: "n/a" if row[0] == "u_chan0" else row[index]}),
        case("a header without a total column", expect=2, words="no single instance column",
             write={"header": "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\tpeak_mw"}),
        case("no pass-through instance", expect=2, words="no instance name contains u_passthrough",
             rows=[row for row in GOOD if "passthrough" not in row[0]]),
        case("reports of different netlists", expect=2, words="other instances",
             odd_run="idle", odd_rows=GOOD[1:]),
        case("a total column without a unit", expect=2, words="gives no unit",
             write={"header": "instance\tcell\tinternal\tswitching\tleakage\ttotal"}),
        case("a missing final netlist", expect=2, tweak=remove("top/workload/layout/final.v"), words="cannot read"),
        case("repeaters that serve only the pass-through are left out", rows=GOOD + REPEATERS,
             words="2 repeaters 5.000), 42.500 mW in all, 7.500 mW counted"),
        case("a missing report.json", expect=2, tweak=remove("top/two_channel/report.json"), words="cannot read"),
        case("a power check that failed", expect=2, words="the power check says fail",
             tweak=lambda folder: edit_report(os.path.join(folder, "top", "idle"),
                                              lambda report: report["checks"]["power"].update(status="fail"))),
        case("runs of different layouts", expect=2, words="different layouts of the top",
             tweak=lambda folder: edit_report(os.path.join(folder, "top", "idle"),
                                              lambda report: report["inputs"].update({"build/top/route.def": "other"}))),
        case("per level: each partition at its own run, disabled channels at theirs", **per_level,
             words="two_channel / workload = 53.3% (limit 65%) PASS\npower ratios PASS"),
        case("per level: idle at 6.7%", **per_level, words="idle / workload = 6.7%"),
        case("per level: the disabled channels' own runs count, not the idle run", expect=1, **per_level,
             disabled_rows=[(name, full, 10 * two, idle) for name, full, two, idle in DISABLED],
             words="two_channel / workload = 73.3% (limit 65%) FAIL"),
        case("per level: the idle run does not count for the disabled channels", rows=TOP_OWN + PARTITIONS,
             chan_rows=[(name, full, two, 10 * idle) for name, full, two, idle in CHAN], expect=1,
             words="idle / workload = 46.7% (limit 15%) FAIL\npower: two_channel / workload = 53.3% (limit 65%) PASS"),
        case("per level: a partition run not given", expect=2, **per_level,
             chan_runs=("workload", "idle"), words="needs all three runs"),
        case("per level: a partition report missing", expect=2, **per_level,
             tweak=remove("chan/two_channel/power/instances.tsv"), words="cannot read"),
        case("per level: the top's report without the partitions", expect=2, rows=TOP_OWN, chan_rows=CHAN,
             words="does not list u_chan0"),
        case("per level: a disabled channel without its run", expect=2, **per_level, disabled=("u_chan1",),
             words="no two-channel run of the disabled channel u_chan3"),
        case("per level: a running channel given as disabled", expect=2, **per_level,
             disabled=("u_chan1", "u_chan3", "u_chan2"), words="--chan-disabled u_chan2="),
        case("per level: a disabled channel's run of another test", expect=2, **per_level,
             tweak=lambda folder: edit_report(os.path.join(folder, "chan", "two_channel-u_chan3"), lambda report:
                                              report["checks"]["power"]["items"][0].update(text="1 mW on the run test=idle, mode func")),
             words="measured the run test=idle, not test=two_channel"),
        case("per level: a partition run over another window", expect=2, **per_level,
             tweak=lambda folder: edit_report(os.path.join(folder, "chan", "idle"), lambda report:
                                              report["checks"]["power"]["notes"].__setitem__(1, "activity is counted from 5 to 6 ns")),
             words="counts 5.0 to 6.0 ns"),
        case("report: ratios, SRAM split and IR drop at the limit", **per_level, report=True,
             words="IR drop VDD at 1.25 x full load: top 1.500% + partition 0.500% = 2.000% (limit 2%) PASS",
             report_words=("SRAMs (estimate)",
                           "two-channel  13.000  35.000            48.000  72.9%                  53.3%         65%    PASS",
                           "1.500%     2%     PASS")),
        case("report: IR drop over 2% at 1.25 x fails", expect=1, **per_level, report=True,
             tweak=lambda folder: edit_report(os.path.join(folder, "top", "workload"), lambda report:
                                              report["checks"]["ir"]["items"][0].update(text="1.3 % (at most 1.2), 15.6 mV at y")),
             words="top 1.625% + partition 0.500% = 2.125% (limit 2%) FAIL",
             report_words=("2.125%     2%     FAIL",)),
        case("report: no ir check in the partition's whole run", expect=2, **per_level, report=True,
             tweak=lambda folder: edit_report(os.path.join(folder, "chan", "workload"),
                                              lambda report: report["checks"].pop("ir")),
             words="has no ir check"),
        case("report: an ir item that cannot be read", expect=2, **per_level, report=True,
             tweak=lambda folder: edit_report(os.path.join(folder, "top", "workload"), lambda report:
                                              report["checks"]["ir"]["items"][1].update(text="about 1 %")),
             words="cannot read the ir item drop/VSS"),
        case("report: reports without a cell column", expect=2, **per_level, report=True,
             write={"header": "instance\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"},
             words="has no cell column"),
        case("report: needs the partition's runs", expect=2, report=True, words="needs the partition's runs"),
    ]
    print(f"power-ratios-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
