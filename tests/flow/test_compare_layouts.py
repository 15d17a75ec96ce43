import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_layouts.py"


def run(tmp_path, listing):
    released = tmp_path / "released.sha256"
    released.write_text(listing)
    result = subprocess.run([sys.executable, str(SCRIPT), "--released", str(released), "--root", str(tmp_path)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def layout(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return hashlib.sha256(text.encode()).hexdigest()


def test_identical_layouts_pass(tmp_path):
    first = layout(tmp_path, "a.def", "DESIGN a ;\n")
    second = layout(tmp_path, "b.def", "DESIGN b ;\n")
    code, output = run(tmp_path, f"{first}  a.def 1.0\n{second}  b.def 1.1\n")
    assert code == 0
    assert output.strip().endswith("LAYOUTS PASS")


def test_changed_def_fails(tmp_path):
    first = layout(tmp_path, "a.def", "DESIGN a ;\n")
    (tmp_path / "a.def").write_text("DESIGN a ;\n- moved ;\n")
    code, output = run(tmp_path, f"{first}  a.def 1.0\n")
    assert code == 1
    assert "a.def: differs" in output
    assert output.strip().endswith("LAYOUTS FAIL")


def test_missing_def_fails(tmp_path):
    code, output = run(tmp_path, f"{'0' * 64}  gone.def 1.0\n")
    assert code == 1
    assert "gone.def: missing" in output


def test_empty_list_fails(tmp_path):
    code, output = run(tmp_path, "# nothing\n")
    assert code == 1
    assert "no layouts listed" in output
