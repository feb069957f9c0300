"""Tests of the bus table check, on the design and on the hand-written cases."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "bus_table.py")
CASES = os.path.join(ROOT, "tests", "cases", "bus_table")
MINI = os.path.join(CASES, "mini")
MINI_RTL = ["itm_pkg.sv", "reset_sync.sv", "reset_station.sv", "itm_slice.sv", "itm_distributor.sv"]


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def run_mini(check, table="table.rst", top="vervain_itm.sv", *extra):
    return run(check, "--table", os.path.join(MINI, table), "--root", MINI, "--rtl", *MINI_RTL, top, *extra)


def run_mini_layout(top_def="top_good.def", slice_def="itm_slice.def", distributor_def="itm_distributor.def",
                    table="table.rst", extra=()):
    return run_mini("layout", table, "vervain_itm.sv",
                    "--def", os.path.join(MINI, top_def),
                    "--partition-def", f"itm_slice={os.path.join(MINI, slice_def)}",
                    "--partition-def", f"itm_distributor={os.path.join(MINI, distributor_def)}",
                    "--build", os.path.join(MINI, "no_build"), *extra)


# design

def test_design_table_matches_rtl():
    code, output = run("rtl")
    assert code == 0, output
    assert "FAIL" not in output
    assert "4 x 389 + 8 x 162 = 2,852 bits" in output


def test_design_layout_not_run_without_defs(tmp_path):
    code, output = run("layout", "--build", str(tmp_path))
    assert code == 0, output
    assert "NOT RUN  itm_slice pins" in output
    assert "NOT RUN  vervain_itm pins and wires" in output
    assert "routed top not run" in output


def test_design_layout_required_fails_without_defs(tmp_path):
    code, output = run("layout", "--build", str(tmp_path), "--require")
    assert code == 1, output
    assert "FAIL  routed top" in output


# tables against the design's RTL

@pytest.mark.parametrize("case, message", [
    ("width.rst", "line0: 260 bits in the table, 259 in the RTL"),
    ("width.rst", "u_slice0.cell_valid (connected in the RTL) is not in the table"),
    ("width.rst", "top port bits not in the table: clk, rst_n"),
    ("missing.rst", "port u_slice0.in_beat is missing from the RTL"),
    ("missing.rst", "partition instance u_slice4 is missing from the RTL"),
    ("crossed.rst", "u_distributor slice2_valid, slice2_first, slice2_pad, slice2_data is not connected to u_slice1"),
    ("stations.rst", "slice0 reset: 2 stations in the table, 3 in the RTL"),
    ("stations.rst", "slice0 request: 0 stations in the table, 1 in the RTL"),
    ("feedthrough.rst", "line0: feedthrough 'u_slice0 line_through'"),
    ("garbled.rst", "bus line0: 'wide' is not a number"),
])
def test_bad_table_fails(case, message):
    code, output = run("rtl", "--table", os.path.join(CASES, case))
    assert code == 1, output
    assert message in output


# small design: RTL side

def test_mini_table_matches_rtl():
    code, output = run_mini("rtl")
    assert code == 0, output
    assert "1 x 4 = 4 bits" in output


def test_mini_extra_top_port_fails():
    code, output = run_mini("rtl", "table.rst", "top_extra_port.sv")
    assert code == 1, output
    assert "top port bits not in the table: spare_out" in output


def test_mini_summary_total_fails():
    code, output = run_mini("rtl", os.path.join("..", "summary.rst"))
    assert code == 1, output
    assert "total stated as 5, the rows add up to 4" in output


# small design: layout side

def test_mini_layout_passes():
    code, output = run_mini_layout(extra=["--require"])
    assert code == 0, output
    assert "FAIL" not in output
    assert "NOTE  repeaters: line0 1" in output


@pytest.mark.parametrize("top_def, slice_def, distributor_def, message", [
    ("top_pin_edge.def", None, None, "top pin plane0_data[1] on the north edge, the table says east"),
    ("top_pin_layer.def", None, None, "top pin line0_data[3] on M5, the table says M4,M6"),
    ("top_keepout.def", None, None, "top pin plane0_data[0] is not above the keep-out"),
    ("top_wire_m8.def", None, None, "net plane0_data[1] has wire on M8"),
    ("top_over_partition.def", None, None, "net slice0_cell_data[2] runs over a partition on M4"),
    ("top_crossed.def", None, None, "PIN line0_data[2] does not reach u_slice0 in_data[2]"),
    ("top_repeaters.def", None, None, "line0: 1 repeaters in the table, 2 in the routed DEF"),
    (None, "slice_feedthrough.def", None, "pin line1_data_through[0] is not a port in the RTL"),
    (None, "slice_pin_edge.def", None, "u_slice0 pin cell_data[2] on the west edge, the table says east"),
    (None, "slice_pin_layer.def", None, "u_slice0 pin in_data[1] on M5, the table says M4,M6"),
    (None, None, "distributor_pin_missing.def", "u_distributor pin plane0_data[1] is not placed"),
])
def test_bad_layout_fails(top_def, slice_def, distributor_def, message):
    code, output = run_mini_layout(top_def or "top_good.def", slice_def or "itm_slice.def",
                                   distributor_def or "itm_distributor.def")
    assert code == 1, output
    assert message in output


def test_placed_top_reports_wires_not_run():
    code, output = run_mini_layout("top_placed.def")
    assert code == 0, output
    assert "NOT RUN  vervain_itm wire layers and repeaters" in output


def test_placed_top_fails_when_routing_required():
    code, output = run_mini_layout("top_placed.def", extra=["--require"])
    assert code == 1, output
    assert "FAIL  routed top" in output


def test_repeaters_left_open_fail_on_routed_top():
    code, output = run_mini_layout(table="table_from_layout.rst")
    assert code == 1, output
    assert "line0: the table says 'from layout', the routed DEF has 1 repeaters" in output
