import hashlib
import os
import re
import shutil
import signal
import subprocess
import time
from pathlib import Path

import cell_models

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
LEVELS = {"tile": "rxdsp_tile", "top": "rxdsp_top"}
CORNERS = {"SS": "LIBS_SS", "TT": "LIBS_TT", "FF": "LIBS_FF"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


class Failure(Exception):
    pass


def setting(name):
    value = [str(ROOT / path) for path in os.environ.get(name, "").split()]
    if not value:
        raise Failure(f"{name} is not set; run this check from make")
    missing = [path for path in value if not Path(path).is_file()]
    if missing:
        raise Failure(f"{name} names missing files, for example {missing[0]}")
    return value


def liberty(corner):
    return setting(CORNERS[corner])


# TOOL RUNS
# A time-out ends the whole process group, so that no tool is left running.
def run(command, log, timeout, environment=None):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"# {' '.join(command)}\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env={**os.environ, **(environment or {})}, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"time-out after {timeout} s"
    return status, time.monotonic() - start


def openroad(script, log, timeout, environment, threads=1):
    return run(["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(script)],
               log, timeout, environment)


def sta(script, log, timeout, environment):
    return run(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)], log, timeout, environment)


# LAYOUT SNAPSHOT
# Each check reads its own copy of a level's final DEF and netlist, since the flow may rewrite them meanwhile.
def snapshot(level, folder, build=ROOT / "build"):
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    copies = {}
    for kind in ("def", "v"):
        source = build / level / f"final.{kind}"
        if not source.is_file():
            raise Failure(f"the {level} layout has no {source}")
        before = source.stat().st_mtime_ns
        copies[kind] = folder / f"final.{kind}"
        shutil.copyfile(source, copies[kind])
        if source.stat().st_mtime_ns != before:
            raise Failure(f"{source} changed while it was copied")
    return copies


def instance_names(netlist):
    physical = set(cell_models.physical_only_cells())
    names = set()
    for master, name in INSTANCE.findall(Path(netlist).read_text()):
        if master not in physical and master not in ("module", "input", "output", "wire", "assign"):
            names.add(name.lstrip("\\"))
    return names


# Netlist and parasitics of one level, both written from its final DEF. The final netlist must hold the same
# instances, so that the check stands for it.
def extract(level, folder, build=ROOT / "build", timeout=1200):
    folder = Path(folder).resolve()
    copies = snapshot(level, folder, build)
    lefs = setting("TECH_LEF") + setting("CELL_LEFS")
    if level == "top":
        lefs += setting("TILE_LEF")
    netlist = folder / "netlist.v"
    spef = folder / "parasitics.spef"
    for stale in (netlist, spef):
        stale.unlink(missing_ok=True)
    environment = {
        "PARASITICS_LEFS": " ".join(lefs),
        "PARASITICS_DEF": str(copies["def"]),
        "PARASITICS_LIBERTY": liberty("TT")[0],
        "PARASITICS_PHYSICAL": " ".join(cell_models.physical_only_cells()),
        "PARASITICS_NETLIST": str(netlist),
        "PARASITICS_SPEF": str(spef),
    }
    log = folder / "parasitics.log"
    status, seconds = openroad(SCRIPTS / "parasitics.tcl", log, timeout, environment)
    text = log.read_text(errors="replace")
    if status != 0 or "PARASITICS" not in text or not spef.is_file() or not netlist.is_file():
        raise Failure(f"extraction of the {level} failed (exit {status}), see {log}")
    final = instance_names(copies["v"])
    written = instance_names(netlist)
    if final != written:
        only = sorted(final ^ written)[:3]
        raise Failure(f"the {level}'s final netlist and DEF hold different instances ({len(final)} and "
                      f"{len(written)}, for example {', '.join(only)})")
    renamed = re.search(r"PARASITICS renamed (\d+)", text)
    print(f"{level}: {len(written)} instances, parasitics extracted in {seconds:.0f} s"
          f" ({renamed.group(1) if renamed else '?'} nets renamed apart from their drivers)")
    return {"netlist": netlist, "spef": spef, "def": copies["def"], "final_netlist": copies["v"],
            "renamed": int(renamed.group(1)) if renamed else None}


# RUN IDENTITY
# Untracked files count as changes, since the build takes its sources by wildcard.
def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"the commit of {ROOT} can't be read ({error})")
    return head.stdout.strip(), bool(status.stdout.strip())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


# First line of a published report, naming its generator and the commit and layouts of its run.
def generator_line(script, target, layout):
    head, changed = commit()
    state = " with uncommitted changes" if changed else ""
    return (f"Generated by scripts/{script} (make {target}) at commit {head}{state}, run on the final DEF of "
            f"rxdsp_top (sha256 {sha256(layout['top']['def'])}) and of rxdsp_tile "
            f"(sha256 {sha256(layout['tile']['def'])})")


# Lines that a session prints with the given tag, as lists of words.
def tagged(log, tag):
    return [line.split()[1:] for line in Path(log).read_text(errors="replace").splitlines()
            if line.startswith(tag + " ")]


# Inputs of scripts/flat_design.tcl, for the top with its tiles or for the tile alone.
def design_environment(layout, corner, sdc):
    top = layout.get("top")
    return {
        "DESIGN_LIBERTY": " ".join(liberty(corner)),
        "DESIGN_TILE_NETLIST": str(layout["tile"]["netlist"]),
        "DESIGN_TILE_SPEF": str(layout["tile"]["spef"]),
        "DESIGN_TOP_NETLIST": str(top["netlist"]) if top else "",
        "DESIGN_TOP_SPEF": str(top["spef"]) if top else "",
        "DESIGN_SDC": str(sdc),
    }


# Errors of a session that read the design, and its parasitic annotation.
def design_faults(log, tiles):
    faults = []
    text = Path(log).read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("Error") or line.startswith("[ERROR"):
            faults.append(line.strip())
        elif re.match(r"^Warning 16\d\d: ", line):
            faults.append(f"parasitics: {line.strip()}")
    design = {words[0]: words[1:] for words in tagged(log, "DESIGN")}
    if design.get("tiles") != [str(tiles)]:
        faults.append(f"{' '.join(design.get('tiles', ['no']))} tiles linked, not {tiles}")
    counts = design.get("unannotated_drivers")
    if counts is None:
        faults.append("the parasitic annotation was not reported")
    elif counts[2] != "0":
        faults.append(f"{counts[2]} drivers of loaded nets have no parasitics")
    return faults
