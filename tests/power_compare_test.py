"""The full-load power comparison on small made-up breakdowns: it must pass a good pair and fail bad ones."""

import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "flow", "power_compare.py")
BASE = os.path.join(ROOT, "runs", "power_breakdown_2.0.tsv")

CLASSES = ("sram_write", "clock_tree", "registers", "combinational")

# mW by run, unit and class. Release 2.0: partition 16, top's own 4, full load 4 + 4 x 16 = 68.
# Release 2.1 writes less in g_bank[0] and clocks u_refit less: partition 10.5, full load 46.
OLD = {
    "hma_chan-workload": {"g_bank[0]": (6.0, 0.5, 1.0, 0.5), "u_refit": (0.0, 2.0, 3.0, 1.0),
                          "(own)": (0.0, 0.5, 1.0, 0.5)},
    "hma_top": {"u_cordic": (0.0, 1.0, 2.0, 1.0), "u_passthrough": (0.0, 0.0, 3.0, 0.0),
                "pass-through repeaters": (0.0, 1.0, 0.0, 2.0)},
}
NEW = {
    "hma_chan-workload": {"g_bank[0]": (1.5, 0.5, 1.0, 0.5), "u_refit": (0.0, 1.0, 3.0, 1.0),
                          "(own)": (0.0, 0.5, 1.0, 0.5)},
    "hma_top": OLD["hma_top"],
}


def tsv_text(table, comment=True):
    lines = ["# Made up for the test", "# of flow/power_compare.py"] if comment else []
    lines.append("run\tunit\tclass\tmw")
    for run, units in table.items():
        for unit, values in units.items():
            lines += [f"{run}\t{unit}\t{kind}\t{value:.6f}" for kind, value in zip(CLASSES, values)]
    return "\n".join(lines) + "\n"


def report(table, run, status="pass", test="test=workload"):
    sums = [sum(values[index] for values in table[run].values()) for index in range(len(CLASSES))]
    total = sum(sums)
    return {"checks": {"power": {
        "status": status,
        "items": [{"name": "total", "text": f"{total:.2f} mW on the run {test}, mode func, corner typ"}],
        "figures": {"clock_power_mw": {"value": sums[1]}, "sequential_power_mw": {"value": sums[2]},
                    "combinational_power_mw": {"value": sums[3]},
                    "internal_power_mw": {"value": 0.8 * total}, "switching_power_mw": {"value": 0.2 * total},
                    "leakage_power_mw": {"value": 0.0}}}}}


class Case:
    """Files of one comparison in a folder: old.tsv, new.tsv and the new release's sign-off folder."""

    def __init__(self, folder):
        self.folder = str(folder)
        self.old = os.path.join(self.folder, "old.tsv")
        self.new = os.path.join(self.folder, "new.tsv")
        self.signoff = os.path.join(self.folder, "signoff")
        self.out = os.path.join(self.folder, "compare.rst")
        self.options = ["--new-signoff", self.signoff]
        self.write(self.old, tsv_text(OLD))
        self.set_new(NEW)

    def set_new(self, table):
        self.write(self.new, tsv_text(table))
        for run in table:
            self.write(os.path.join(self.signoff, run, "report.json"), json.dumps(report(table, run)))

    @staticmethod
    def write(path, text):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)

    def edit(self, path, old, new):
        with open(path) as handle:
            text = handle.read()
        assert old in text, f"the fault '{old}' is not in {path}"
        self.write(path, text.replace(old, new, 1))

    def run(self, old=None, new=None):
        command = [sys.executable, SCRIPT, old or self.old, new or self.new, "--out", self.out] + self.options
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr


def rows(text):
    return [line.split() for line in text.splitlines()]


def test_good_pair(tmp_path):
    case = Case(tmp_path)
    code, output = case.run()
    assert code == 0, output
    assert "power compare PASS: full load 68.000 mW in release 2.0, 46.000 mW in release 2.1" in output
    with open(case.out) as handle:
        section = handle.read()
    table = rows(section)
    assert ["partition", "(each)", "16.000", "10.500", "-5.500", "-34.4"] in table
    assert ["top's", "own", "4.000", "4.000", "+0.000", "+0.0"] in table
    assert ["full", "load", "68.000", "46.000", "-22.000", "-32.4"] in table
    assert ["SRAM", "write", "24.000", "6.000", "-18.000", "-75.0"] in table
    assert ["clock", "tree", "13.000", "9.000", "-4.000", "-30.8"] in table
    assert ["g_bank[0]", "8.000", "3.500", "-4.500", "-56.2"] in table
    assert ["u_refit", "6.000", "5.000", "-1.000", "-16.7"] in table
    assert not any(line and line[0] in ("u_passthrough", "pass-through") for line in table)
    assert "draw 6.000 mW in release 2.0 and 6.000 mW in release 2.1" in " ".join(section.split())
    assert "Release 2.0's runs are not held against their power checks" in " ".join(section.split())


def test_committed_breakdown_against_itself(tmp_path):
    out = os.path.join(str(tmp_path), "compare.rst")
    result = subprocess.run([sys.executable, SCRIPT, BASE, BASE, "--releases", "2.0", "2.0", "--out", out],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "full load 284.485 mW in release 2.0, 284.485 mW in release 2.0 (+0.000 mW, +0.0%)" in result.stdout


def unit_in_new_only(case):
    table = {run: dict(units) for run, units in NEW.items()}
    table["hma_chan-workload"]["u_gate"] = (0.0, 0.1, 0.0, 0.0)
    case.set_new(table)


def class_in_new_only(case):
    with open(case.new, "a") as handle:
        for run, units in NEW.items():
            handle.write("".join(f"{run}\t{unit}\tsram_read\t0.000000\n" for unit in units))


def listed_unit(case):
    unit_in_new_only(case)
    case.options += ["--only-in", "partition:u_gate=clock gate added in release 2.1"]


def report_figure(case, run, old, new):
    case.edit(os.path.join(case.signoff, run, "report.json"), old, new)


GOOD_VARIANTS = {
    "listed unit": (listed_unit, ["u_gate", "clock gate added in release 2.1"]),
    "no comment lines": (lambda case: case.write(case.old, tsv_text(OLD, comment=False)), []),
}


@pytest.mark.parametrize("name", sorted(GOOD_VARIANTS))
def test_good_variants(tmp_path, name):
    tweak, words = GOOD_VARIANTS[name]
    case = Case(tmp_path)
    tweak(case)
    code, output = case.run()
    assert code == 0, output
    with open(case.out) as handle:
        section = handle.read()
    assert all(word in section for word in words), section


BAD = {
    "missing old breakdown": (lambda case: os.remove(case.old), "cannot read"),
    "missing new breakdown": (lambda case: os.remove(case.new), "cannot read"),
    "unparsed figure": (lambda case: case.edit(case.new, "\t1.500000\n", "\t1.5 mW\n"), "is not a figure in mW"),
    "line of three fields": (lambda case: case.edit(case.old, "u_refit\tregisters\t", "u_refit registers\t"),
                             "cannot read"),
    "no header": (lambda case: case.edit(case.old, "run\tunit\tclass\tmw\n", ""), "expected the header"),
    "header as a plain line": (lambda case: case.edit(case.old, "run\tunit", "run unit"), "expected the header"),
    "run of another name": (lambda case: case.edit(case.new, "hma_top\tu_cordic", "hma_top-idle\tu_cordic"),
                            "run hma_top-idle is none of"),
    "negative power": (lambda case: case.edit(case.new, "\t1.500000\n", "\t-1.500000\n"), "is no power"),
    "repeated row": (lambda case: case.write(case.new, tsv_text(NEW) + "hma_top\tu_cordic\tregisters\t2.000000\n"),
                     "appears twice"),
    "unit without a class": (lambda case: case.edit(case.new, "hma_top\tu_cordic\tregisters\t2.000000\n", ""),
                             "has no row of registers, so its classes do not add up"),
    "no top run": (lambda case: case.write(case.new, tsv_text({"hma_chan-workload": NEW["hma_chan-workload"]})),
                   "no rows of the run hma_top"),
    "no pass-through unit": (lambda case: case.write(case.old, tsv_text(
        {"hma_chan-workload": OLD["hma_chan-workload"],
         "hma_top": {"u_cordic": OLD["hma_top"]["u_cordic"]}})), "has no unit u_passthrough"),
    "unit in one release only": (unit_in_new_only, "partition unit u_gate is only in release 2.1"),
    "class in one release only": (class_in_new_only, "class sram_read is only in release 2.1"),
    "listed unit in both releases": (lambda case: case.options.extend(["--only-in", "top:u_cordic=renamed"]),
                                     "which is not in exactly one release"),
    "listing without a reason": (lambda case: (unit_in_new_only(case), case.options.extend(["--only-in",
                                                                                            "partition:u_gate"])),
                                 "is not LEVEL:UNIT=REASON"),
    "classes off the power check": (lambda case: report_figure(case, "hma_chan-workload",
                                                               '"clock_power_mw": {"value": 2.0}',
                                                               '"clock_power_mw": {"value": 2.01}'),
                                    "clock tree is 2.000000 mW"),
    "total off the power check": (lambda case: report_figure(case, "hma_top", '"leakage_power_mw": {"value": 0.0}',
                                                             '"leakage_power_mw": {"value": 0.002}'),
                                  "total is 10.000000 mW"),
    "missing power report": (lambda case: os.remove(os.path.join(case.signoff, "hma_top", "report.json")),
                             "cannot read"),
    "power check of another run": (lambda case: report_figure(case, "hma_top", "test=workload", "test=idle"),
                                   "is not of the full-load run"),
    "failed power check": (lambda case: report_figure(case, "hma_top", '"status": "pass"', '"status": "fail"'),
                           "the power check says fail"),
}


@pytest.mark.parametrize("name", sorted(BAD))
def test_bad_input_fails(tmp_path, name):
    tweak, words = BAD[name]
    case = Case(tmp_path)
    code, output = case.run()
    assert code == 0, output
    tweak(case)
    code, output = case.run()
    assert code == 1, output
    assert words in output
    assert "power compare FAIL" in output
    assert not os.path.exists(case.out)
