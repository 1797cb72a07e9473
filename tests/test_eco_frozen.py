import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_frozen"


def run(*extra):
    command = [sys.executable, str(ROOT / "scripts" / "eco_frozen.py"), "--base", str(CASES / "base.def"),
               "--eco", str(CASES / "eco.def"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_list_names_new_flops_and_removed_cells():
    result = run()
    assert result.returncode == 0, result.stderr
    assert "1 added flops, 2 removed cells" in result.stdout
    assert '"flag[0]$_DFF_P_", "gate_b", "rebuffer7",' in result.stdout


def test_matching_list_passes():
    result = run("--check", str(CASES / "listed.toml"))
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_wrong_list_fails():
    result = run("--check", str(CASES / "short.toml"))
    assert result.returncode == 1
    assert "not listed: rebuffer7" in result.stdout
    assert "listed but unchanged: gate_c" in result.stdout
