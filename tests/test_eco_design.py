import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def run(tmp_path, runs_text):
    runs = tmp_path / "runs.txt"
    runs.write_text(runs_text)
    out = tmp_path / "design.json"
    command = [sys.executable, str(ROOT / "scripts" / "eco_design.py"), "--design", str(ROOT / "design.json"),
               "--copy", "build/eco/eco9", "--runs", str(runs), "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True), out


def test_revision_reads_its_copy_and_adds_its_runs(tmp_path):
    result, out = run(tmp_path, "+test=flush\n")
    assert result.returncode == 0, result.stderr
    design = json.loads(out.read_text())
    assert all(path.startswith("build/eco/eco9/rtl/") for path in design["files"])
    assert design["bench"]["inc"] == ["build/eco/eco9/tb"]
    assert design["bench"]["plusargs"][-1] == "+test=flush"
    assert "+test=workload" in design["bench"]["plusargs"]


def test_run_that_extends_a_base_run_replaces_it(tmp_path):
    result, out = run(tmp_path, "+test=directed +also=flush\n")
    assert result.returncode == 0, result.stderr
    plusargs = json.loads(out.read_text())["bench"]["plusargs"]
    base = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    assert len(plusargs) == len(base)
    assert "+test=directed +also=flush" in plusargs
    assert "+test=directed" not in plusargs


def test_run_without_plusarg_fails(tmp_path):
    result, _ = run(tmp_path, "test=flush\n")
    assert result.returncode == 1


def test_empty_runs_fail(tmp_path):
    result, _ = run(tmp_path, "\n")
    assert result.returncode == 1
