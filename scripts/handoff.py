#!/usr/bin/env python3
import argparse
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import extracted

ROOT = extracted.ROOT
MODES = ("func", "shift")
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


# INPUTS
# Every file of one level that is copied as it stands, by its name in the hand-off.
def sources(level, name, build, grade=""):
    folder = build / level
    files = {
        f"{name}.odb": folder / "final.odb",
        f"{name}.gds": folder / "final.gds",
        f"{name}.lef": folder / "views" / f"{name}.lef",
    }
    for view in CORNERS.values():
        files[f"{name}_{view}.lib"] = folder / "views" / f"{name}_{view}.lib"
    for mode in MODES:
        files[f"{name}.{mode}.sdc"] = ROOT / "constraints" / f"{name}.{mode}.sdc"
    if grade:
        files[f"{name}.func.sdc"] = ROOT / "constraints" / f"{name}_{grade}.func.sdc"
    return files


# Checksums that a stage's stamp holds for its inputs, by their resolved paths.
def stamped(stamp):
    sums = {}
    for line in stamp.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and len(words[0]) == 64:
            sums[(ROOT / words[1]).resolve()] = words[0]
    return sums


def state(path):
    status = path.stat()
    return status.st_size, status.st_mtime_ns


# A failed hand-off leaves no copies behind, so that nothing partial can be taken for it.
def stop(out, message):
    print(f"hand-off: {message}")
    for name in extracted.LEVELS.values():
        shutil.rmtree(out / name, ignore_errors=True)
    return 1


def main():
    parser = argparse.ArgumentParser(description="Gather the hand-off views of the tile and the top.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder that holds tile/ and top/")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--work", type=Path, default=ROOT / "build/handoff_extraction",
                        help="folder for the extraction of each level")
    parser.add_argument("--sessions", type=int, default=2, help="extractions at once, one thread each")
    parser.add_argument("--release", default="", help="the release that the views make up, for the manifest")
    parser.add_argument("--grade", default="", help="the speed grade whose functional constraints are handed off")
    parser.add_argument("--extra", action="append", default=[], metavar="LEVEL/NAME=PATH",
                        help="a further file for a level's folder, such as its spare list")
    args = parser.parse_args()

    build = args.build.resolve()
    out = args.out.resolve()
    work = args.work.resolve()
    copies = {name: sources(level, name, build, args.grade) for level, name in extracted.LEVELS.items()}
    for extra in args.extra:
        target, _, source = extra.partition("=")
        name, _, file_name = target.partition("/")
        if name not in copies or not file_name or not source:
            print(f"hand-off: --extra {extra} names no level's file")
            return 1
        copies[name][file_name] = Path(source).resolve()

    # CHECKS
    missing = [str(path) for files in copies.values() for path in files.values() if not path.is_file()]
    if missing:
        print(f"hand-off: {len(missing)} inputs are missing: {', '.join(missing)}")
        return 1
    before = {path: state(path) for files in copies.values() for path in files.values()}

    # OLD HAND-OFF
    for name in extracted.LEVELS.values():
        shutil.rmtree(out / name, ignore_errors=True)
    manifest = out / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)

    # EXTRACTION
    # The netlist is handed off from the same snapshot as the DEF that was extracted, so that both name the
    # same nets. A net renamed for the extraction would be named apart from the netlist, which stops the
    # hand-off.
    try:
        head, changed = extracted.commit()
        with ThreadPoolExecutor(max_workers=max(1, min(args.sessions, len(extracted.LEVELS)))) as pool:
            layout = dict(zip(extracted.LEVELS, pool.map(lambda level: extracted.extract(level, work / level, build),
                                                         extracted.LEVELS)))
    except extracted.Failure as failure:
        print(f"hand-off: {failure}")
        return 1
    renamed = [level for level in layout if layout[level]["renamed"] != 0]
    if renamed:
        return stop(out, f"the extraction renamed nets of the {' and '.join(renamed)}, so its SPEF doesn't match "
                         "the netlist")
    for level, name in extracted.LEVELS.items():
        copies[name][f"{name}.v"] = layout[level]["final_netlist"]
        for corner in CORNERS:
            copies[name][f"{name}_{corner}.spef"] = layout[level]["spef"]

    # COPIES
    for name, files in copies.items():
        (out / name).mkdir(parents=True, exist_ok=True)
        for target, source in files.items():
            shutil.copyfile(source, out / name / target)

    # Nothing may have been rewritten while it was gathered.
    moved = [str(path) for path, figures in before.items() if state(path) != figures]
    for level in extracted.LEVELS:
        if extracted.sha256(build / level / "final.def") != extracted.sha256(layout[level]["def"]):
            moved.append(str(build / level / "final.def"))
    if moved:
        return stop(out, f"inputs changed while they were gathered: {', '.join(moved)}")

    # STAMPS
    # The views and GDS must have been made from the database, DEF and constraints handed off with them, which
    # a later edit of the constraints or a rebuild of a stage alone would break.
    digests = {}
    known = {}
    for name, files in copies.items():
        for target, source in files.items():
            digests[(name, target)] = extracted.sha256(out / name / target)
            known[source.resolve()] = digests[(name, target)]
    for level in extracted.LEVELS:
        known[(build / level / "final.def").resolve()] = extracted.sha256(layout[level]["def"])
    stale = []
    for level in extracted.LEVELS:
        for stage in ("views", "gds"):
            stamp = build / level / f"{stage}.stamp"
            if not stamp.is_file():
                return stop(out, f"{stamp} is missing, so the {level}'s {stage} can't be traced to their inputs")
            for path, digest in stamped(stamp).items():
                if path in known and known[path] != digest:
                    stale.append(f"{path} differs from the one in {stamp}")
    if stale:
        return stop(out, "; ".join(stale))

    # MANIFEST
    release = f" for release {args.release}" if args.release else ""
    lines = [f"Hand-off of rxdsp_tile and rxdsp_top{release}, gathered by scripts/handoff.py (make handoff) at commit "
             f"{head}."]
    if changed:
        lines.append("The working tree had uncommitted changes, so the files may differ from what this commit "
                     "builds.")
    lines += ["The Liberty views are named by corner: slow is SS (0.63 V, 100 C), typical is TT and fast is FF.",
              "Each level's SPEF files for SS, TT and FF hold one and the same extraction, made with the kit's "
              "single rule file and written under the three corner names, as the sign-off extracts them.",
              "The netlist of each level is its routed netlist from the same layout as the SPEF.",
              ""]
    table = [("file", "bytes", "sha256", "commit")]
    for name, files in copies.items():
        for target in sorted(files):
            path = out / name / target
            table.append((f"{name}/{target}", str(path.stat().st_size), digests[(name, target)], head))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        cells = [text.rjust(width) if column == 1 else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    manifest.write_text("\n".join(lines) + "\n")
    print(f"hand-off: {len(table) - 1} files in {out}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
