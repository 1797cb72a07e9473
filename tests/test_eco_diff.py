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
