import json
import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
LEVELS = ["nnd", "nnd_1250"]


def level_script(*arguments, cwd=ROOT):
    return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "level.py"), *arguments],
                          cwd=cwd, capture_output=True, text=True)


def project_copy(tmp_path):
    for folder in ("signoff", "designs"):
        shutil.copytree(os.path.join(ROOT, folder), tmp_path / folder)
    shutil.copy(os.path.join(ROOT, "design.json"), tmp_path / "design.json")
    return tmp_path


# COMMITTED LEVELS

@pytest.mark.parametrize("level", LEVELS)
def test_committed_design_holds_periods(level):
    result = level_script("check", f"signoff/{level}.toml")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("PASS")


def test_grade_periods():
    periods = {}
    for level in LEVELS:
        result = level_script("vars", f"signoff/{level}.toml")
        assert result.returncode == 0, result.stderr
        periods[level] = dict(line.split("=") for line in result.stdout.split())
    assert periods["nnd"]["CLK_PERIOD_PS"] == "909"
    assert periods["nnd"]["AXI_CLK_PERIOD_PS"] == "1818"
    assert periods["nnd_1250"]["CLK_PERIOD_PS"] == "800"
    assert periods["nnd_1250"]["AXI_CLK_PERIOD_PS"] == "1600"
    assert periods["nnd_1250"]["PERIOD_NS"] == "0.8"


# BAD INPUTS

def test_drifted_design_fails(tmp_path):
    project = project_copy(tmp_path)
    path = project / "designs" / "nnd_1250.json"
    design = json.loads(path.read_text())
    design["clocks"][0]["period_ns"] = 0.909
    path.write_text(json.dumps(design))
    result = level_script("check", "signoff/nnd_1250.toml", cwd=project)
    assert result.returncode != 0
    assert "does not match" in result.stderr


def test_missing_period_fails(tmp_path):
    project = project_copy(tmp_path)
    path = project / "signoff" / "nnd_1250.toml"
    path.write_text(path.read_text().replace('AXI_CLK_PERIOD_PS = "1600"', 'AXI_PERIOD = "1600"'))
    result = level_script("vars", "signoff/nnd_1250.toml", cwd=project)
    assert result.returncode != 0
    assert "no mode sets AXI_CLK_PERIOD_PS" in result.stderr
