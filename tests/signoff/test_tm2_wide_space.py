# The TopMetal2 wide-line space check (scripts/signoff/tm2_wide_space.py)
# judged on small layouts drawn here: two 10 um lines over a 100 um run.

import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "signoff" / "tm2_wide_space.py"
TOPMETAL2 = (134, 0)


def layout(path, boxes):
    """Write a GDS with TopMetal2 boxes given in microns."""
    drawing = db.Layout()
    drawing.dbu = 0.001
    top = drawing.create_cell("top")
    layer = drawing.layer(*TOPMETAL2)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    drawing.write(str(path))
    return path


def check(tmp_path, boxes):
    gds = layout(tmp_path / "top.gds", boxes)
    return subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--top", "top", "--threads", "1",
                           "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("gap", [2.0, 4.99])
def test_wide_lines_too_close_fail(tmp_path, gap):
    result = check(tmp_path, [(0, 0, 100, 10), (0, 10 + gap, 100, 20 + gap)])
    assert result.returncode == 1, result.stdout
    assert "1 pairs closer than 5.0 um" in result.stdout
    assert "TM2.bR at (50.00, " in result.stdout


def test_narrow_line_beside_wide_line_fails(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 10), (0, 12, 100, 14)])
    assert result.returncode == 1, result.stdout


def test_lines_at_the_space_pass(tmp_path):
    result = check(tmp_path, [(0, 0, 100, 10), (0, 15, 100, 25)])
    assert result.returncode == 0, result.stdout
    assert "0 pairs closer" in result.stdout


def test_short_run_and_narrow_lines_pass(tmp_path):
    # a 40 um run beside a wide line, and two 4 um lines 2 um apart
    result = check(tmp_path, [(0, 0, 100, 10), (30, 12, 70, 22), (0, 40, 100, 44), (0, 46, 100, 50)])
    assert result.returncode == 0, result.stdout


def test_missing_gds_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(tmp_path / "none.gds"), "--top", "top",
                             "--out", str(tmp_path / "out")], capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert "cannot run, missing" in result.stdout
