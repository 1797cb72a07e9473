import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_diff"


def run(eco, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "eco_diff.py"), "--base", str(CASES / "base.v"),
               "--eco", str(CASES / eco), "--lef", str(CASES / "cells.lef"), "--liberty", str(CASES / "cells.lib"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_same_netlist_gives_empty_patch():
    result = run("base.v", "--expect-empty")
    assert result.returncode == 0, result.stderr


def test_same_function_under_other_names_gives_empty_patch():
    result = run("same_function.v", "--expect-empty")
    assert result.returncode == 0, result.stdout + result.stderr


def test_changed_function_is_patched(tmp_path):
    patch = tmp_path / "patch.txt"
    result = run("changed.v", "--out", str(patch))
    assert result.returncode == 0, result.stderr
    lines = [line.split() for line in patch.read_text().splitlines() if not line.startswith("#")]
    assert ["remove", "_21_"] in lines
    added = {line[1]: line[2] for line in lines if line[0] == "add"}
    assert added == {"_61_": "INVx1_ASAP7_75t_L", "_62_": "AND2x2_ASAP7_75t_L", "flag$_DFF_P_": "DFFHQNx1_ASAP7_75t_L"}
    assert ["connect", "state$_DFF_P_", "D", "_11_", "_52_"] in lines


def test_unreadable_netlist_fails():
    result = run("truncated.v")
    assert result.returncode == 1
    assert "eco_diff:" in result.stderr


def run_cut(*extra):
    command = [sys.executable, str(ROOT / "scripts" / "eco_diff.py"), "--base", str(CASES / "cut_base.v"),
               "--eco", str(CASES / "cut_changed.v"), "--lef", str(CASES / "cells.lef"),
               "--liberty", str(CASES / "cells.lib"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def patch_lines(patch):
    return [line.split() for line in patch.read_text().splitlines() if not line.startswith("#")]


def test_changed_net_without_cut_rebuilds_its_loads(tmp_path):
    patch = tmp_path / "patch.txt"
    result = run_cut("--out", str(patch))
    assert result.returncode == 0, result.stderr
    added = {line[1] for line in patch_lines(patch) if line[0] == "add"}
    assert added == {"_62_", "_63_", "_64_", "hold$_DFF_P_"}


def test_cut_keeps_the_loads_and_moves_the_driver(tmp_path):
    patch = tmp_path / "patch.txt"
    result = run_cut("--cuts", str(CASES / "cuts.txt"), "--out", str(patch))
    assert result.returncode == 0, result.stderr
    lines = patch_lines(patch)
    assert ["split", "_41_", "_41__base"] in lines
    assert ["add", "_62_", "AND2x2_ASAP7_75t_L", "A", "_41__base", "B", "_74_", "Y", "_41_"] in lines
    assert {line[1] for line in lines if line[0] == "add"} == {"_62_", "hold$_DFF_P_"}
    assert not [line for line in lines if line[0] in ("remove", "connect")]


def test_cut_without_its_expression_net_fails():
    result = run_cut("--cuts", str(CASES / "cuts_missing.txt"))
    assert result.returncode == 1
    assert "u_unit.missing" in result.stderr


def test_cut_whose_expression_the_base_lacks_is_not_made(tmp_path):
    patch = tmp_path / "patch.txt"
    result = run_cut("--cuts", str(CASES / "cuts_unmatched.txt"), "--out", str(patch))
    assert result.returncode == 0, result.stderr
    assert "cut u_unit.pass not made" in result.stdout
    assert not [line for line in patch_lines(patch) if line[0] == "split"]


def flag_patch(tmp_path, *extra):
    patch = tmp_path / "patch.txt"
    result = run("flag_added.v", "--out", str(patch), *extra)
    assert result.returncode == 0, result.stderr
    return {line[1]: line for line in patch_lines(patch) if line[0] == "add"}


def test_net_of_the_same_name_is_reused_where_the_routed_base_keeps_it(tmp_path):
    added = flag_patch(tmp_path, "--layout-netlist", str(CASES / "base.v"))
    assert set(added) == {"flag$_DFF_P_"}
    assert added["flag$_DFF_P_"][added["flag$_DFF_P_"].index("D") + 1] == "_11_"


def test_net_whose_name_repair_moved_is_not_reused(tmp_path):
    # In the routed base an inverter pair stands between the gate and the
    # register, and the name _11_ sits between the two inverters.
    added = flag_patch(tmp_path, "--layout-netlist", str(CASES / "routed_base.v"))
    flag = added["flag$_DFF_P_"]
    assert flag[flag.index("D") + 1] != "_11_"
    assert any(line[2] == "AND2x2_ASAP7_75t_L" for line in added.values())
