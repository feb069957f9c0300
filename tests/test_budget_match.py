"""The budget check passes on hand-written budgets for a few pairs of the design's bus table, and fails on
each bad variant of them."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "budget_match.py")
LEVELS = ("itm_slice", "itm_distributor", "vervain_itm")

# Port delays (input or output, max, min) of each level, in ps
BUDGETS = {
    "itm_slice": [("input", "in_data[0]", 750, 0), ("output", "cell_data[0]", 750, 0)],
    "itm_distributor": [("input", "slice0_data[0]", 750, 0), ("output", "plane0_data[0]", 750, 0)],
    "vervain_itm": [("input", "line0_data[0]", 560, 0), ("output", "plane0_data[0]", 625, 0)],
}

# Registers' means at SS and FF, and the partitions' clock pins at the top
CLOCKS = {
    "itm_slice": ["slow   registers   100    400.0    430.0    460.0", "fast   registers   100    220.0    240.0    260.0"],
    "itm_distributor": ["slow   registers   100    380.0    390.0    400.0",
                        "fast   registers   100    200.0    210.0    220.0"],
    "vervain_itm": ["slow   registers   100    690.0    700.0    710.0", "fast   registers   100    370.0    375.0    380.0",
                    "slow   macro u_slice0/clk    270.0   -430.0", "slow   macro u_distributor/clk    310.0   -390.0",
                    "fast   macro u_slice0/clk    135.0   -240.0", "fast   macro u_distributor/clk    165.0   -210.0"],
}

# The top's share of each pair: end, source, source and end arrival, cells between
BOUNDARY = {
    "SS": [("u_distributor/slice0_data[0]", "u_slice0/cell_data[0]", 1000.0, 1100.0, "BUFx2_ASAP7_75t_R"),
           ("u_slice0/in_data[0]", "line0_data[0]", 0.0, 80.0, "BUFx2_ASAP7_75t_R"),
           ("plane0_data[0]", "u_distributor/plane0_data[0]", 900.0, 1000.0, "BUFx3_ASAP7_75t_R")],
    "FF": [("u_distributor/slice0_data[0]", "u_slice0/cell_data[0]", 450.0, 480.0, "BUFx2_ASAP7_75t_R"),
           ("u_slice0/in_data[0]", "line0_data[0]", 0.0, 40.0, "BUFx2_ASAP7_75t_R"),
           ("plane0_data[0]", "u_distributor/plane0_data[0]", 420.0, 450.0, "BUFx3_ASAP7_75t_R")],
}


def write_inputs(tmp_path, budgets, clocks, boundary):
    args = []
    for level in LEVELS:
        lines = ["create_clock -name clk -period 1250.0000 [get_ports {clk}]"]
        for direction, port, late, early in budgets[level]:
            for side, value in (("min", early), ("max", late)):
                lines.append(f"set_{direction}_delay {value:.4f} -clock [get_clocks {{clk}}] -{side} -add_delay "
                             f"[get_ports {{{port}}}]")
        for mode in ("func", "shift"):
            path = tmp_path / f"{level}.{mode}.sdc"
            path.write_text("\n".join(lines) + "\n")
            args += ["--sdc", f"{mode}:{level}={path}"]
        path = tmp_path / f"{level}_clock.rpt"
        path.write_text("corner kind         pins    least     mean     most\n" + "\n".join(clocks[level]) + "\n")
        args += ["--clocks", f"{level}={path}"]
    for corner, rows in boundary.items():
        path = tmp_path / f"boundary_{corner}.tsv"
        text = "end\tedge\tsource\tsource_ps\tend_ps\tcells\n"
        for end, source, start, arrival, cells in rows:
            for edge in ("rise", "fall"):
                text += f"{end}\t{edge}\t{source}\t{start:.2f}\t{arrival:.2f}\t{cells}\n"
        path.write_text(text)
        args += ["--boundary", f"{corner}={path}"]
    return args


def run(tmp_path, budgets=None, clocks=None, boundary=None):
    args = write_inputs(tmp_path, budgets or BUDGETS, clocks or CLOCKS, boundary or BOUNDARY)
    result = subprocess.run([sys.executable, SCRIPT, *args], cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_good_case_passes(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    assert "PASS  func setup: 3 pairs" in output
    assert "PASS  func hold: 3 pairs" in output
    assert "PASS  shift hold: 3 pairs" in output


def changed(table, level, index, entry):
    copy = {key: list(value) for key, value in table.items()}
    copy[level][index] = entry
    return copy


@pytest.mark.parametrize("budgets, clocks, boundary, message", [
    # the distributor keeps 550 ps outside: 750 + 550 - 1250 leaves 50 ps for a 100 ps wire, both means at 700 ps
    (changed(BUDGETS, "itm_distributor", 0, ("input", "slice0_data[0]", 550, 0)), None, None,
     "func setup: slice0 cells: 1 pairs miss, the worst by 50.0 ps"),
    # the top's plane budget grows to 700 ps, leaving 50 ps for a 100 ps wire
    (changed(BUDGETS, "vervain_itm", 1, ("output", "plane0_data[0]", 700, 0)), None, None,
     "func setup: plane0 link: 1 pairs miss"),
    # the slice assumes 50 ps outside for hold, where the line side gives 0 and the top 40 ps
    (changed(BUDGETS, "itm_slice", 0, ("input", "in_data[0]", 750, 50)), None, None, "func hold: line0: 1 pairs miss"),
    (None, changed(CLOCKS, "vervain_itm", 4, "fast   macro u_slice0/clk    235.0   -140.0"), None,
     "func hold: line0: 1 pairs miss"),
    (None, None, {"SS": BOUNDARY["SS"], "FF": [BOUNDARY["FF"][0], ("u_slice0/in_data[0]", "line0_data[0]", 0.0,
                                                                     40.0, "NAND2xp33_ASAP7_75t_R"), BOUNDARY["FF"][2]]},
     "passes logic (NAND2xp33_ASAP7_75t_R)"),
    (None, None, {"SS": BOUNDARY["SS"][:2] + [("plane0_data[0]", "u_distributor/plane1_data[0]", 900.0, 1000.0,
                                               "BUFx3_ASAP7_75t_R")], "FF": BOUNDARY["FF"]},
     "starts at u_distributor/plane1_data[0], not at u_distributor/plane0_data[0]"),
    (changed(BUDGETS, "itm_slice", 0, ("input", "in_data[1]", 750, 0)), None, None,
     "u_slice0/in_data[0] has no max port delay"),
    (None, changed(CLOCKS, "itm_slice", 1, "fast   register    100    220.0    240.0    260.0"), None,
     "no registers' mean at both corners"),
])
def test_bad_case_fails(tmp_path, budgets, clocks, boundary, message):
    code, output = run(tmp_path, budgets, clocks, boundary)
    assert code == 1, output
    assert message in output, output
