import os
import signal
import subprocess
import time
from pathlib import Path

import cell_models


# Kit models, then the generated LVT and SLVT models, ahead of the given sources.
def cell_sources(folder):
    models = Path(folder) / "cells.v"
    count, reference = cell_models.write_models(models)
    return cell_models.kit_models() + [models], reference


# The simulator command comes from the make include, with {files}, {top}, {work} and {args} to fill in. A
# time-out ends the whole process group, so that no simulator is left running.
def run(command, files, top, work, plusargs, timeout):
    work = Path(work)
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    line = command.format(files=file_list, top=top, work=work / "build", args=plusargs)
    log = work / "simulation.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(f"# {line}\n")
        handle.flush()
        process = subprocess.Popen(line, shell=True, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"time-out after {timeout} s"
    return status, time.monotonic() - start, log
