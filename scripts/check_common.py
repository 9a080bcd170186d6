import json
import os
import re
import shutil
import subprocess
import sys
import traceback

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(PROJECT, "build", "checks")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
CELL_PRIMITIVES = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# flop and latch output delay for zero-delay gate simulation, in ns
OUTPUT_DELAY = "0.1"


# cells that are not counted: fill and decap (CORE SPACER in this kit), taps and end caps
UNCOUNTED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                   "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
UNCOUNTED_NAMES = re.compile(r"(fill|decap|tap)", re.I)


class CheckError(Exception):
    pass


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


# the block of a database, for the checks that run under openroad -python
def read_block(path):
    import odb
    need_file(path, "database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def liberty_for(args, corner):
    files = getattr(args, f"{corner}_liberty")
    if not files:
        variable = f"{corner.upper()}_LIB_FILES"
        files = os.environ.get(variable, "").split()
        if not files:
            raise CheckError(f"no Liberty for the {corner} corner: pass --{corner}-liberty or set {variable}")
    for path in files:
        need_file(path, f"{corner} Liberty")
    return files


def need_tool(name):
    path = shutil.which(name)
    if not path:
        raise CheckError(f"{name} is not installed")
    return path


def run(command, log_path, timeout, cwd=None, env=None):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, log {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, log {log_path}")


class Report:
    def __init__(self):
        self.path = None
        self.lines = []

    def start(self, path, *lines):
        self.path = path
        self.lines = list(lines)

    def add(self, *lines):
        self.lines.extend(lines)

    def write(self, verdict):
        if not self.path:
            return
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path, "w") as report:
            report.write("\n".join(self.lines + ["", verdict]).strip() + "\n")


REPORT = Report()


# The exit status is 1 when a bar is missed and 2 when the check could not run, so that a
# caller can let misses through and still stop on a check that did not measure.
def main(name, body):
    try:
        passed, summary = body()
        status = 0 if passed else 1
    except CheckError as error:
        passed, summary, status = False, str(error), 2
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        passed, summary, status = False, "crashed: " + traceback.format_exc().strip().splitlines()[-1], 2
    verdict = f"{name}: {'PASS' if passed else 'FAIL'} {summary}"
    REPORT.write(verdict)
    print(verdict)
    sys.exit(status)


def layout_areas(block):
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    areas = {"cells": 0, "cell_area": 0.0, "macros": 0, "macro_area": 0.0, "left_out": 0, "unplaced": 0,
             "core_area": core.dx() * core.dy() / unit ** 2}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit ** 2
        if not inst.isPlaced():
            areas["unplaced"] += 1
        if master.isBlock():
            areas["macro_area"] += area
            areas["macros"] += 1
        elif master.getType() in UNCOUNTED_TYPES or UNCOUNTED_NAMES.search(master.getName()):
            areas["left_out"] += 1
        else:
            areas["cell_area"] += area
            areas["cells"] += 1
    if areas["core_area"] <= 0:
        raise CheckError("the core has no area")
    areas["utilization"] = 100.0 * (areas["cell_area"] + areas["macro_area"]) / areas["core_area"]
    return areas


def prepare_cell_models(work):
    # The kit's flops and latches switch Q in the same time step as their clock. Behind a
    # clock tree of zero-delay buffers a later flop then samples the new value of an earlier
    # one and a bit is lost, so a run-time copy gives every flop and latch output a delay.
    need_file(CELL_MODELS, "kit cell models")
    need_file(CELL_PRIMITIVES, "kit cell primitives")
    with open(CELL_MODELS) as source:
        text = source.read()
    text, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({OUTPUT_DELAY}) (\1, ", text)
    sequential = len(re.findall(r"\bihp_(?:dff|latch)\w* ", text))
    if count == 0 or sequential == 0:
        raise CheckError(f"{CELL_MODELS}: found no flop outputs to delay")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as copy:
        copy.write(text)
    return [path, CELL_PRIMITIVES]


def sram_models():
    files = sorted(os.path.join(SRAM_DIR, "verilog", name)
                   for name in os.listdir(os.path.join(SRAM_DIR, "verilog"))
                   if re.match(r"RM_IHPSG13_(1P|2P)_256x(16|32)_c2_bm_bist\.v$", name))
    files += [os.path.join(SRAM_DIR, "verilog", name) for name in SRAM_CORES]
    for path in files:
        need_file(path, "kit SRAM model")
    return files


def sram_liberty():
    folder = os.path.join(SRAM_DIR, "lib")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder)
                  if re.match(r"RM_IHPSG13_(1P|2P)_256x(16|32)_c2_bm_bist_typ_1p20V_25C\.lib$", name))


def simulate(bench, bench_top, netlist, work, timeout):
    need_tool("iverilog")
    need_tool("vvp")
    program = os.path.join(work, f"{bench_top}.vvp")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", bench_top, "-o", program, bench,
         os.path.abspath(netlist), *prepare_cell_models(work), *sram_models()],
        os.path.join(work, "iverilog.log"), timeout)
    log = os.path.join(work, "vvp.log")
    run(["vvp", "-n", program], log, timeout)
    return log


def read_netlist(netlist, top, work, timeout=1800):
    # yosys reads the netlist against the Liberty cells, so every pin has its direction
    need_file(netlist, "netlist")
    need_tool("yosys")
    script = os.path.join(work, "netlist.ys")
    json_path = os.path.join(work, "netlist.json")
    with open(script, "w") as out:
        out.write(f"read_liberty -lib {need_file(CELL_LIBERTY, 'kit Liberty')}\n")
        for path in sram_liberty():
            out.write(f"read_liberty -lib {path}\n")
        out.write(f"read_verilog {os.path.abspath(netlist)}\n")
        out.write(f"hierarchy -check -top {top}\n")
        out.write(f"write_json {json_path}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-s", script], os.path.join(work, "netlist_yosys.log"), timeout, env=env)
    with open(json_path) as source:
        design = json.load(source)
    if top not in design["modules"]:
        raise CheckError(f"{netlist}: no module {top}")
    return Netlist(design["modules"][top])


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} ({cell['type']}) has no known pin directions")
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, index))
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, str):
                    self.port_bit.setdefault(bit, []).append((name, index, port["direction"]))

    def pin_bit(self, cell, pin, index=0):
        return self.cells[cell]["connections"][pin][index]

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError(f"netlist has no port {name}")
        return self.ports[name]["bits"]
