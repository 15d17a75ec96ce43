import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "spare_check.py"
PLAN = ROOT / "flow" / "release_1_3" / "spare_plan.toml"
TILE_DEF = ROOT / "build" / "release_1_3" / "tile" / "place.def"
GRADE_TILE_DEF = ROOT / "build" / "grade" / "tile" / "place.def"


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR")
    assert platform, "PLATFORM_DIR is not set; run this from make"
    folder = Path(platform) / "lef"
    return [folder / "asap7_tech_1x_201209.lef"] + [folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]


def run_check(out, def_file=TILE_DEF, plan=PLAN, lefs=None, used=None):
    command = [sys.executable, str(CHECK), "--level", "tile", "--def", str(def_file),
               "--lef", *[str(lef) for lef in (lefs or kit_lefs())], "--plan", str(plan), "--out", str(out)]
    if used is not None:
        command += ["--used", str(used)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    return match.start(1), match.end(1)


def recount(text, name):
    start, end = section(text, name)
    count = len(re.findall(r"^\s*- ", text[start:end], re.M))
    return re.sub(rf"^{name} \d+ ;", f"{name} {count} ;", text, count=1, flags=re.M)


@pytest.fixture(scope="module")
def placed(tmp_path_factory):
    out = tmp_path_factory.mktemp("placed")
    code, output = run_check(out)
    assert (out / "spare_list.csv").is_file(), output
    with (out / "spare_list.csv").open() as handle:
        spares = list(csv.DictReader(handle))
    return code, output, spares


def test_placed_tile_meets_the_plan(placed):
    code, output, spares = placed
    assert code == 0, output
    assert output.splitlines()[-1] == "SPARE CHECK PASS"
    assert len({spare["cluster"] for spare in spares}) == 20


def test_grade_tile_without_spares_fails(tmp_path):
    code, output = run_check(tmp_path, def_file=GRADE_TILE_DEF)
    assert code == 1
    assert "FAULT  no spare cells on the level" in output
    assert "FAULT  count of logic: 0, plan 120" in output
    assert output.splitlines()[-1] == "SPARE CHECK FAIL"


# BAD INPUTS

# The cluster taken out is the one whose loss leaves a register farthest from spare logic.
def widest_gap(text, spares):
    registers = [(int(x), int(y)) for name, x, y in re.findall(
        r"^\s*- (\S+) (?:SDFH|DFF)\S* (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M) if "spare_" not in name]
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    logic = [(spare["cluster"], float(spare["x_um"]) * scale, float(spare["y_um"]) * scale) for spare in spares if spare["kind"] == "logic"]

    def reach_without(cluster):
        others = [(x, y) for name, x, y in logic if name != cluster]
        return max(min(abs(x - a) + abs(y - b) for a, b in others) for x, y in registers)

    return max(sorted({cluster for cluster, _, _ in logic}), key=reach_without)


def test_removed_cluster_fails(placed, tmp_path):
    _, _, spares = placed
    text = TILE_DEF.read_text()
    cluster = widest_gap(text, spares)
    names = [escaped(spare["instance"]) for spare in spares if spare["cluster"] == cluster]
    start, end = section(text, "COMPONENTS")
    components = text[start:end]
    for name in names:
        components = re.sub(rf"^\s*- {re.escape(name)} [^;]*;\n", "", components, count=1, flags=re.M)
    text = recount(text[:start] + components + text[end:], "COMPONENTS")
    start, end = section(text, "NETS")
    nets = text[start:end]
    for name in names:
        nets = re.sub(rf"\( {re.escape(name)} \S+ \)", "", nets)
    path = tmp_path / "bad.def"
    path.write_text(text[:start] + nets + text[end:])
    code, output = run_check(tmp_path / "out", def_file=path)
    assert code == 1
    assert "FAULT  count of logic:" in output
    assert "FAULT  reach of logic:" in output
    assert "FAULT  clusters: 19, plan 20" in output


def connect_to_signal(text, instance, pin, move=True):
    start, end = section(text, "NETS")
    nets = text[start:end]
    signal = re.search(r"^\s*- (_\w+_) \( ", nets, re.M).group(1)
    if move:
        nets = nets.replace(f"( {instance} {pin} )", "", 1)
    nets = nets.replace(f"- {signal} ", f"- {signal} ( {instance} {pin} ) ", 1)
    return text[:start] + nets + text[end:], signal


@pytest.mark.parametrize("kind, pins", [("logic", "A|A1|B"), ("flop", "D")])
def test_spare_input_off_its_hold_tie_fails(placed, tmp_path, kind, pins):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == kind)
    text = TILE_DEF.read_text()
    pin = re.search(rf"\( {re.escape(escaped(spare))} ({pins}) \)", text).group(1)
    text, signal = connect_to_signal(text, escaped(spare), pin)
    path = tmp_path / "bad.def"
    path.write_text(text)
    code, output = run_check(tmp_path / "out", def_file=path)
    assert code == 1
    assert f"FAULT  {spare}: input {pin} on net {signal}, not held by a hold tie" in output


# A FIX'S CHANGE LIST
# The layout must take exactly the spares that the list names.

def change_list(path, spares):
    path.write_text("lane,role,spare\n" + "".join(f"0,test,{spare}\n" for spare in spares))
    return path


def test_listed_spare_taken_in_the_layout_passes(placed, tmp_path):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == "logic")
    text = TILE_DEF.read_text()
    pin = re.search(rf"\( {re.escape(escaped(spare))} (A|A1|B) \)", text).group(1)
    text, _ = connect_to_signal(text, escaped(spare), pin)
    text, _ = connect_to_signal(text, escaped(spare), "Y", move=False)
    path = tmp_path / "fixed.def"
    path.write_text(text)
    code, output = run_check(tmp_path / "out", def_file=path, used=change_list(tmp_path / "changes.csv", [spare]))
    assert code == 0, output
    with (tmp_path / "out" / "spare_list.csv").open() as handle:
        states = {row["instance"]: row["state"] for row in csv.DictReader(handle)}
    assert states[spare] == "used"


def test_listed_spare_still_held_fails(placed, tmp_path):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == "select")
    code, output = run_check(tmp_path / "out", used=change_list(tmp_path / "changes.csv", [spare]))
    assert code == 1
    assert f"FAULT  {spare}: in the change list but held in the layout" in output


def test_spare_taken_but_not_listed_fails(placed, tmp_path):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == "flop")
    text, _ = connect_to_signal(TILE_DEF.read_text(), escaped(spare), "D")
    path = tmp_path / "bad.def"
    path.write_text(text)
    code, output = run_check(tmp_path / "out", def_file=path, used=change_list(tmp_path / "changes.csv", []))
    assert code == 1
    assert f"FAULT  {spare}: taken in the layout but not in the change list" in output


def test_spare_flop_off_scan_enable_fails(placed, tmp_path):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == "flop")
    text, _ = connect_to_signal(TILE_DEF.read_text(), escaped(spare), "SE")
    path = tmp_path / "bad.def"
    path.write_text(text)
    code, output = run_check(tmp_path / "out", def_file=path)
    assert code == 1
    assert f"FAULT  {spare}: SE not on scan_en" in output


def test_loaded_spare_output_fails(placed, tmp_path):
    _, _, spares = placed
    spare = next(spare["instance"] for spare in spares if spare["kind"] == "select")
    text, _ = connect_to_signal(TILE_DEF.read_text(), escaped(spare), "Y", move=False)
    path = tmp_path / "bad.def"
    path.write_text(text)
    code, output = run_check(tmp_path / "out", def_file=path)
    assert code == 1
    assert f"FAULT  {spare}: output loaded by" in output


def test_gated_registers_without_spare_flops_of_their_domain_fail(tmp_path):
    plan = tmp_path / "plan.toml"
    plan.write_text(PLAN.read_text().replace('flop_service = "level"', 'flop_service = "domain"', 1))
    code, output = run_check(tmp_path / "out", plan=plan)
    assert code == 1
    assert re.search(r"^FAULT  domain \S+\.u_gate\.u_icg: \d+ registers and no spare flop$", output, re.M)
    assert "FAULT  reach of flop:" in output


def test_reach_limit_below_the_measured_reach_fails(placed, tmp_path):
    _, output, _ = placed
    measured = float(re.search(r"^logic\s+\d+\s+\d+\s+([\d.]+)", output, re.M).group(1))
    limit = round(measured / 2, 1)
    plan = tmp_path / "plan.toml"
    plan.write_text(PLAN.read_text().replace("reach_um = 20.0", f"reach_um = {limit}", 1))
    code, output = run_check(tmp_path / "out", plan=plan)
    assert code == 1
    assert re.search(rf"^FAULT  reach of logic: {measured:.2f} um at \S+, limit {limit:.2f} um$", output, re.M)


def test_truncated_def_fails(tmp_path):
    lines = TILE_DEF.read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    path = tmp_path / "bad.def"
    path.write_text("".join(lines[:(start + end) // 2]))
    code, output = run_check(tmp_path / "out", def_file=path)
    assert code == 1
    assert "ends inside NETS" in output
    assert not (tmp_path / "out" / "spare_list.csv").exists()


def test_missing_lef_file_fails(tmp_path):
    lefs = kit_lefs()
    lefs[2] = tmp_path / lefs[2].name
    code, output = run_check(tmp_path / "out", def_file=GRADE_TILE_DEF, lefs=lefs)
    assert code == 1
    assert f"FAULT  LEF {lefs[2]}: no such file" in output


def test_master_without_lef_fails(tmp_path):
    lefs = [lef for lef in kit_lefs() if "_R_" not in lef.name]
    code, output = run_check(tmp_path / "out", def_file=GRADE_TILE_DEF, lefs=lefs)
    assert code == 1
    assert "FAULT  no LEF holds master" in output
