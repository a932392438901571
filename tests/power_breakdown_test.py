#!/usr/bin/env python3
"""The power breakdown on a tiny made-up sign-off run: it must split a good one and refuse bad ones."""

import json
import os
import shutil
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "power_breakdown.py")

STD_LIBERTY = """library (test_cells) {
  capacitive_load_unit (1,pf);
  voltage_unit : "1V";
  cell (TBUF) {
    pin (A) { direction : input; }
    pin (X) { direction : output; }
  }
  cell (TDFF) {
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (Q) { direction : output; }
  }
  cell (TDIODE) {
    pin (A) { direction : input; }
  }
  cell (TTIE) {
    pin (L_HI) { direction : output; }
    pin (L_LO) { direction : output; }
  }
}
"""

# Energies in pJ of the clock pins' states; with a clock of 2e8 transitions a second and the
# enables' duties below, a read takes 20 pJ x 2e8 x 0.25 = 1 mW, a write 30 pJ x 2e8 x 0.5 =
# 3 mW, and the idle states 0.2 pJ x 2e8 x 0.75 + 0.3 pJ x 2e8 x 0.5 = 0.06 mW.
CLOCK_STATES = {
    "A": [("!A_MEN & !A_WEN & A_REN", 0.4), ("A_MEN & !A_WEN & A_REN", 40.0), ("A_MEN & A_WEN & A_REN", 50.0),
          ("A_MEN & A_WEN & !A_REN", 45.0)],
    "B": [("!B_MEN & B_WEN & !B_REN", 0.6), ("B_MEN & B_WEN & !B_REN", 60.0), ("B_MEN & B_WEN & B_REN", 70.0),
          ("B_MEN & !B_WEN & B_REN", 40.0)],
}


def sram_liberty():
    pins = []
    for port, states in CLOCK_STATES.items():
        powers = "".join(
            f"""
      internal_power () {{
        when : "{when}";
        rise_power ("scalar") {{ values ({energy}); }}
        fall_power ("scalar") {{ values (0); }}
      }}""" for when, energy in states)
        pins.append(f"""
    pin ({port}_CLK) {{
      direction : input;{powers}
    }}
    pin ({port}_MEN) {{
      direction : input;
      internal_power () {{
        rise_power ("scalar") {{ values (0.08); }}
        fall_power ("scalar") {{ values (0.02); }}
      }}
    }}
    pin ({port}_WEN) {{ direction : input; }}
    pin ({port}_REN) {{ direction : input; }}""")
    return f"""library (test_sram) {{
  capacitive_load_unit (1,pf);
  voltage_unit : "1V";
  leakage_power_unit : "1nW";
  cell (RM_IHPSG13_test) {{
    is_macro_cell : true;{"".join(pins)}
    bus (A_DOUT) {{
      direction : output;
      pin (A_DOUT[1:0]) {{
        internal_power () {{
          related_pin : "A_CLK";
          when : "((A_WEN | A_REN)& A_MEN)"
          rise_power ("scalar") {{ values (0.1); }}
          fall_power ("scalar") {{ values (0.1); }}
        }}
      }}
    }}
  }}
}}
"""


NETLIST = r"""module hma_chan (core_clk, d_in, q_out);
 input core_clk;
 input d_in;
 output q_out;

 wire clk_net;
 wire n1;

 TBUF clkbuf_0_core_clk (.A(core_clk), .X(clk_net));
 TDFF \u_unit.state_reg  (.CLK(clk_net), .D(n1), .Q(n2));
 TDFF \out_reg$_DFF_PN0_  (.CLK(clk_net), .D(d_in), .Q(n1));
 TBUF _01_ (.A(n2), .X(n3));
 TDIODE ANTENNA_1 (.A(n3));
 TTIE _02_ (.L_HI(hi), .L_LO(lo));
 RM_IHPSG13_test \g_bank[0].u_bank.u_ram.u_macro  (.A_CLK(clk_net), .A_MEN(n3), .A_WEN(lo), .A_REN(hi),
    .B_CLK(clk_net), .B_MEN(n2), .B_WEN(hi), .B_REN(lo), .A_DOUT({n5, q_out}));
endmodule
"""

# instance, cell, internal, switching, leakage (W)
INSTANCES = [
    ("FILLER_0_1", "TFILL", 0.0, 0.0, 0.0),
    ("clkbuf_0_core_clk", "TBUF", 0.6e-3, 0.4e-3, 0.0),
    ("u_unit.state_reg", "TDFF", 0.5e-3, 0.0, 0.0),
    ("out_reg$_DFF_PN0_", "TDFF", 0.3e-3, 0.0, 0.0),
    ("_01_", "TBUF", 0.1e-3, 0.1e-3, 0.0),
    ("ANTENNA_1", "TDIODE", 0.0, 0.0, 0.0),
    ("_02_", "TTIE", 0.0, 0.0, 0.0),
    ("g_bank[0].u_bank.u_ram.u_macro", "RM_IHPSG13_test", 4.2e-3, 1e-5, 1e-6),
]

ACTIVITY = {
    "clk": (2e8, 0.5),
    "A_MEN": (1e6, 0.25), "A_WEN": (0, 0), "A_REN": (0, 1),
    "B_MEN": (1e6, 0.5), "B_WEN": (0, 1), "B_REN": (0, 0),
}

GROUPS = ["GROUP sequential u_unit.state_reg", "GROUP sequential out_reg$_DFF_PN0_",
          "GROUP sequential g_bank[0].u_bank.u_ram.u_macro", "GROUP clock clkbuf_0_core_clk",
          "CLOCK core_clk 5e-09 2", "SCRIPT FINISHED"]

# Writes fall to a fifth, reads stay, and the write enable toggles 1,000 more times in 2 us
COUNTS = ["bank\trelease\tscope\tstart_ns\tend_ns\treads\twrites\tb_men_toggles",
          "u_chan0.g_bank[0].u_bank\t2.0\twindow\t1000.0\t3000.0\t100\t500\t1",
          "u_chan0.g_bank[0].u_bank\t2.1\twindow\t1000.0\t3000.0\t100\t100\t1001",
          "u_chan0.g_bank[0].u_bank\t2.0\trun\t10.0\t4000.0\t200\t900\t3"]


def write_run(folder):
    for part in ("power", "activity", "layout"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    with open(os.path.join(folder, "power", "std.lib"), "w") as handle:
        handle.write(STD_LIBERTY)
    with open(os.path.join(folder, "power", "macro0.lib"), "w") as handle:
        handle.write(sram_liberty())
    with open(os.path.join(folder, "power", "power.tcl"), "w") as handle:
        handle.write("namespace eval ::so {}\n")
        handle.write(f'set ::so::libs [list "{folder}/power/std.lib" "{folder}/power/macro0.lib"]\n')
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching, leakage in INSTANCES:
            handle.write(f"{name}\t{cell}\t{internal:.6g}\t{switching:.6g}\t{leakage:.6g}\t"
                         f"{internal + switching + leakage:.6g}\n")
    with open(os.path.join(folder, "power", "clocks.log"), "w") as handle:
        handle.write("\n".join(GROUPS) + "\n")
    macro = r"g_bank\[0\].u_bank.u_ram.u_macro"
    with open(os.path.join(folder, "activity", "activity.tcl"), "w") as handle:
        for pin, (density, duty) in ACTIVITY.items():
            name = f"{macro}.{pin}" if pin != "clk" else None
            if name is None:
                for port in ("A", "B"):
                    handle.write(f'set "::so::activity({macro}.{port}_CLK)" {{{density:g} {duty:g}}}\n')
            else:
                handle.write(f'set "::so::activity({name})" {{{density:g} {duty:g}}}\n')
        handle.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n"
                     "    foreach object $objects { }\n}\n")
    with open(os.path.join(folder, "layout", "final.v"), "w") as handle:
        handle.write(NETLIST)
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in INSTANCES)
    report = {"checks": {"power": {
        "status": "pass",
        "items": [{"name": "total", "text": f"total {1e3 * total:.2f} mW on the run test=workload, mode func, corner typ"}],
        "notes": ["activity is counted from 1000.0 to 3000.0 ns of the run's 4000"],
        "figures": {"power_mw": {"value": 1e3 * total}}}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)


def edit(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if old not in text:
        raise SystemExit(f"power-breakdown-test: the fault '{old}' is not in {path}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))


def case(name, expect, words, tweak=None, counts=None):
    with tempfile.TemporaryDirectory() as root:
        folder = os.path.join(root, "hma_chan-workload")
        write_run(folder)
        if tweak:
            tweak(folder)
        command = [sys.executable, SCRIPT, folder]
        if counts is not None:
            path = os.path.join(root, "counts.tsv")
            with open(path, "w") as handle:
                handle.write("\n".join(counts) + "\n")
            command += ["--counts", path]
        result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    good = result.returncode == expect and all(word in text for word in words)
    reason = [line for line in text.splitlines() if line.startswith("power breakdown: ")]
    print(f"power-breakdown-test: {name}: exit {result.returncode}, {'as expected' if good else 'WRONG'}"
          + (f" ({reason[0][len('power breakdown: '):]})" if reason else ""))
    if not good:
        print(text)
    return good


def main():
    # clkbuf (1 mW) serves u_unit, (own) and the SRAM's two clock pins: 0.25, 0.25 and 0.5 mW
    good_rows = ["g_bank[0]  0      1.000      3.000       0.060       0.150      0.001      0.500       0.000      0.200  4.911",
                 "u_unit     1      0.000      0.000       0.000       0.000      0.000      0.250       0.500      0.000  0.750",
                 "(own)      1      0.000      0.000       0.000       0.000      0.000      0.250       0.300      0.000  0.550",
                 "total      2      1.000      3.000       0.060       0.150      0.001      1.000       0.800      0.200  6.211",
                 "power breakdown PASS"]
    results = [
        case("good run", 0, good_rows),
        case("estimate with a fifth of the writes", 0,
             ["0.2000  1.0000  1.000 / 1.000             3.000 / 0.600              0.060 / 0.084              "
              "0.150 / 0.175",
              "hma_chan-workload  4.211         1.860        -2.351"], counts=COUNTS),
        case("missing activity file", 1, ["activity.tcl", "power breakdown FAIL"],
             tweak=lambda folder: os.remove(os.path.join(folder, "activity", "activity.tcl"))),
        case("missing layout folder", 1, ["final.v", "power breakdown FAIL"],
             tweak=lambda folder: shutil.rmtree(os.path.join(folder, "layout"))),
        case("missing column", 1, ["no column leakage_w", "power breakdown FAIL"],
             tweak=lambda folder: edit(os.path.join(folder, "power", "instances.tsv"), "leakage_w", "leak_w")),
        case("unparsed power figure", 1, ["is not a number", "power breakdown FAIL"],
             tweak=lambda folder: edit(os.path.join(folder, "power", "instances.tsv"), "0.0005\t", "5e-4 W\t")),
        case("unparsed activity line", 1, ["cannot read", "power breakdown FAIL"],
             tweak=lambda folder: edit(os.path.join(folder, "activity", "activity.tcl"), '{1e+06 0.25}', '{1e+06}')),
        case("unparsed group line", 1, ["clocks.log:4: cannot read", "power breakdown FAIL"],
             tweak=lambda folder: edit(os.path.join(folder, "power", "clocks.log"), "GROUP clock", "GROUP buffer")),
        case("unparsed Liberty text", 1, ["cannot read '@'", "power breakdown FAIL"],
             tweak=lambda folder: edit(os.path.join(folder, "power", "macro0.lib"), "is_macro_cell", "@is_macro_cell")),
        case("SRAM pin without activity", 1, ["gives no activity for g_bank[0].u_bank.u_ram.u_macro.B_WEN"],
             tweak=lambda folder: edit(os.path.join(folder, "activity", "activity.tcl"), "B_WEN", "B_WEN_X")),
        case("instance with power missing from the netlist", 1, ["not the same netlist"],
             tweak=lambda folder: edit(os.path.join(folder, "layout", "final.v"), " TBUF _01_ (.A(n2), .X(n3));\n", "")),
        case("SRAM clock states above the internal power", 1, ["more than its internal power"],
             tweak=lambda folder: edit(os.path.join(folder, "power", "instances.tsv"), "0.0042\t1e-05\t1e-06\t0.004211",
                                       "0.004\t1e-05\t1e-06\t0.004011")),
        case("counts without a column", 1, ["no column b_men_toggles"],
             counts=[COUNTS[0].replace("b_men_toggles", "toggles")] + COUNTS[1:]),
    ]
    print(f"power-breakdown-test {'PASS' if all(results) else 'FAIL'}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
