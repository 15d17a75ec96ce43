import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
TILE_DEF = ROOT / "build" / "tile" / "place.def"
TOP_DEF = ROOT / "build" / "top" / "place.def"
GRADE_TILE_DEF = ROOT / "build" / "grade" / "tile" / "place.def"


def run_check(level, path):
    result = subprocess.run([sys.executable, str(CHECK), level, str(path)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_placed_tile_meets_the_plan():
    code, output = run_check("tile", TILE_DEF)
    assert code == 0, output


def test_placed_top_meets_the_plan():
    code, output = run_check("top", TOP_DEF)
    assert code == 0, output


def test_placed_grade_tile_meets_the_plan():
    code, output = run_check("tile", GRADE_TILE_DEF)
    assert code == 0, output


# BAD INPUTS

def test_pin_on_the_wrong_layer_fails(tmp_path):
    text = TILE_DEF.read_text()
    bad = re.sub(r"(- adc_data\[5\] \+ NET .*?\+ LAYER )M5", r"\1M4", text, count=1, flags=re.S)
    assert bad != text
    path = tmp_path / "bad.def"
    path.write_text(bad)
    code, output = run_check("tile", path)
    assert code == 1
    assert "FAIL  pins/adc:" in output


def test_broken_chain_fails(tmp_path):
    text = TILE_DEF.read_text()
    bad = re.sub(r"\( (\S+) SI \)", "", text, count=1)
    assert bad != text
    path = tmp_path / "bad.def"
    path.write_text(bad)
    code, output = run_check("tile", path)
    assert code == 1
    assert "FAIL  scan/coverage:" in output


def test_tile_out_of_lane_order_fails(tmp_path):
    text = TOP_DEF.read_text()
    first = re.search(r"- lane\\\[0\\\]\.u_tile rxdsp_tile \+ FIXED \( (\d+) (\d+) \)", text)
    second = re.search(r"- lane\\\[1\\\]\.u_tile rxdsp_tile \+ FIXED \( (\d+) (\d+) \)", text)
    bad = text.replace(first.group(0), first.group(0).replace(first.group(1), "SWAP", 1))
    bad = bad.replace(second.group(0), second.group(0).replace(second.group(1), first.group(1), 1))
    bad = bad.replace("SWAP", second.group(1), 1)
    path = tmp_path / "bad.def"
    path.write_text(bad)
    code, output = run_check("top", path)
    assert code == 1
    assert "FAIL  tiles/row:" in output
