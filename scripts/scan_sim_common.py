import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
PHYSICAL_CELLS = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# set by the calling script
script = "scan_sim"
timed = False


def fail(message):
    print(f"{script}: {message}")
    print(f"FAIL {script}")
    sys.exit(1)


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} {path}")
    return path.read_text()


def run(command, log, timeout):
    run_side_by_side([(command, log)], 1, timeout)


def run_side_by_side(commands, jobs, timeout):
    waiting = list(commands)
    running = []
    try:
        while waiting or running:
            while waiting and len(running) < jobs:
                command, log = waiting.pop(0)
                try:
                    with open(log, "w") as output:
                        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
                except FileNotFoundError:
                    fail(f"{command[0]} not found")
                running.append((process, command, log, time.monotonic()))
            time.sleep(0.2)
            for entry in list(running):
                process, command, log, begun = entry
                if process.poll() is None:
                    if time.monotonic() - begun > timeout:
                        fail(f"{command[0]} ran past {timeout} s, see {log}")
                    continue
                running.remove(entry)
                if process.returncode != 0:
                    fail(f"{command[0]} exited with {process.returncode}, see {log}")
                if timed:
                    print(f"{script}: {Path(log).name} took {time.monotonic() - begun:.0f} s")
    finally:
        for process, *_ in running:
            process.kill()


# Chain order files as the stitching step writes them. Names lose the escapes of the file,
# as instance names in the netlist do. A strict read also passes over the '#' comment lines
# of the hand-off copies, holds each header to its own scan_in and scan_out bit and refuses
# a flop listed twice.
def read_chains(path, strict=False):
    chains = []
    for line in read_text(path, "chain order file").splitlines():
        fields = line.split()
        if not fields or strict and fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if (len(fields) != 5 or not fields[1].isdigit() or not fields[4].isdigit()
                    or strict and (fields[2] != f"scan_in[{fields[1]}]" or fields[3] != f"scan_out[{fields[1]}]")):
                fail(f"unparsed chain header in {path}: {line}")
            chains.append({"bit": int(fields[1]), "length": int(fields[4]), "flops": []})
        elif len(fields) == 1 and chains:
            chains[-1]["flops"].append(fields[0].replace("\\", ""))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not chains:
        fail(f"no chains in {path}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            where = f" of {path}" if strict else ""
            fail(f"chain {chain['bit']}{where} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    names = [flop for chain in chains for flop in chain["flops"]]
    if strict and len(set(names)) != len(names):
        fail(f"{path} lists {len(names) - len(set(names))} flops twice")
    return chains


# cell models from the slow corner's Liberty, all three thresholds
def cell_library(work):
    libraries = sorted(LIBERTY.glob("asap7sc7p5t_*_[RLS]*VT_SS_*.lib*"))
    libraries = [library for library in libraries if "SRAM" not in library.name and "DFFHQN" not in library.name]
    if len(libraries) != 15:
        fail(f"expected 15 slow-corner Liberty files in {LIBERTY}, found {len(libraries)}")
    reads = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", reads + f"write_verilog -noattr {cells}"], work / "cells.log", 600)
    return cells


def macro_paths():
    return sorted(str(path) for path in (ROOT / "tb/macros").glob("*.v"))


def modules_in(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([\w$]+)", Path(path).read_text(), re.M))
    return names


def check_models(netlists, models, work):
    defined = modules_in(netlists + models)
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M))
    used -= KEYWORDS
    missing = sorted(used - defined)
    physical = [name for name in missing if PHYSICAL_CELLS.match(name)]
    unknown = [name for name in missing if name not in physical]
    if unknown:
        fail(f"no model for {', '.join(unknown)}")
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {name} ();\nendmodule\n" for name in physical))
    return stubs


# The delay cells of the steps take the delays of scripts/models/delay_cell.v in place of
# the Liberty's functions, since the cells alone space the phases.
def delay_library(cells, delay_models, work):
    if not delay_models.is_file():
        fail(f"no delay models {delay_models}")
    text = cells.read_text()
    for name in modules_in([delay_models]):
        text, count = re.subn(rf"^module {name}\(.*?^endmodule\n", "", text, flags=re.M | re.S)
        if count != 1:
            fail(f"{name} of {delay_models} is not a cell of {cells}")
    library = work / "cells_top.v"
    library.write_text(text)
    return library
