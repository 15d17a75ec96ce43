import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "rerouted_nets.py"

START = """NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 0 0 ) ( 100 * ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 0 0 ) ( * 100 ) ;
END NETS
"""


def run(tmp_path, fixed, touched):
    (tmp_path / "start.def").write_text(START)
    (tmp_path / "fixed.def").write_text(fixed)
    (tmp_path / "touched.txt").write_text("\n".join(touched) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(tmp_path / "start.def"),
                             "--fixed", str(tmp_path / "fixed.def"), "--touched", str(tmp_path / "touched.txt"),
                             "--out", str(tmp_path / "report.txt")], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_listed_net_routed_again_passes(tmp_path):
    code, output = run(tmp_path, START.replace("( 100 * )", "( 120 * )"), ["a"])
    assert code == 0, output
    assert "REROUTED NETS PASS" in output


def test_unlisted_net_with_new_wires_is_listed_as_moved(tmp_path):
    code, output = run(tmp_path, START.replace("( * 100 )", "( * 120 )"), ["a"])
    assert code == 0, output
    assert "1 nets off the list with new wires" in output
    assert "\n  b\n" in output


def test_unlisted_net_with_new_connections_fails(tmp_path):
    code, output = run(tmp_path, START.replace("( u4 A )", "( u5 A )"), ["a"])
    assert code == 1
    assert "FAULT  b: connections changed but not on the list" in output


def test_missing_nets_section_fails(tmp_path):
    code, output = run(tmp_path, "DESIGN x ;\n", ["a"])
    assert code == 1
