"""Source lists and the run of the four-state simulator for the project's own simulation checks."""

import json
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.sv")
MACRO_MODELS = sorted(os.path.join(ROOT, "rtl", "macros", name) for name in os.listdir(os.path.join(ROOT, "rtl", "macros")))


def rtl_files():
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)
    return [CLOCK_GATE_MODEL] + [os.path.join(ROOT, name) for name in design["files"]]


def cell_models(folder):
    """The kit's models exist for RVT only. Copies renamed for LVT and SLVT are written to the build folder,
    without the primitives, which the RVT copy defines once, and without ICGx1, whose model is the project's
    and is copied for each flavour."""
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in CELL_FILES:
        path = os.path.join(CELL_MODELS, name)
        if not os.path.exists(path):
            raise FileNotFoundError(path)
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"\bmodule ICGx1_ASAP7_75t_R\b.*?\bendmodule\b", "", text, flags=re.S)
        for flavour in ("R", "L", "SL"):
            copy = text if flavour == "R" else re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            copy = copy.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour)
            target = os.path.join(folder, name.replace("_RVT_", "_%s_" % flavour))
            with open(target, "w") as stream:
                stream.write(copy)
            written.append(target)
    # The clock gates of the layout are SLVT and may be LVT, so the project's
    # model is copied under those names too.
    with open(CLOCK_GATE_MODEL) as stream:
        gate = stream.read()
    for flavour in ("L", "SL"):
        target = os.path.join(folder, "ICGx1_ASAP7_75t_%s.sv" % flavour)
        with open(target, "w") as stream:
            stream.write(gate.replace("ICGx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_" + flavour))
        written.append(target)
    return [CLOCK_GATE_MODEL] + written


def netlist_files(netlists, folder):
    return cell_models(os.path.join(folder, "cells")) + MACRO_MODELS + list(netlists)


def simulate(folder, top, files, plusargs, timeout):
    """One run of the simulator. Gives the exit status (or a time-out message) and the log."""
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    log_path = os.path.join(folder, "sim.log")
    command = [os.path.join(ROOT, "tools", "sim_four_state.sh"), folder, top, file_list] + list(plusargs)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out after %d s" % timeout
        except OSError as error:
            status = "could not start: %s" % error
    with open(log_path, errors="replace") as log:
        return status, log.read(), log_path
