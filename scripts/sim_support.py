import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
FLAVORS = ("L", "R", "SL")
FLOP_DELAY_NS = 0.01
MACRO_MODELS = sorted((ROOT / "rtl/macros").glob("*.v"))


class CheckFailure(Exception):
    pass


def run_check(name, body):
    """Runs body(), which returns a summary, and prints exactly one verdict line."""
    try:
        summary = body()
    except CheckFailure as error:
        print(f"{name}: FAIL {error}")
        sys.exit(1)
    except Exception as error:
        print(f"{name}: FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"{name}: PASS {summary}")


def require_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailure(f"missing or empty file {path}")
    return path


# CELL MODELS
def _module_body(match):
    text = match.group(0)
    ports = set(re.findall(r"\b(?:input|output)\s+([^;]*);", text))
    port_names = {name.strip() for group in ports for name in group.split(",")}
    assigns = []
    for declaration in re.findall(r"^\s*wire\s+(delayed_[^;]*);", text, flags=re.M):
        for name in declaration.split(","):
            name = name.strip()
            base = name[len("delayed_"):]
            if base in port_names:
                assigns.append(f"\tassign {name} = {base};\n")
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    if assigns:
        text = re.sub(r"(^\s*wire\s+delayed_[^;]*;\n)", lambda found: found.group(1) + "".join(assigns),
                      text, count=1, flags=re.M)
    # Every register output gets a small delay and every gate none, so that a zero-delay
    # clock tree cannot let a bit race through two flops on one edge.
    is_storage = re.search(r"\baltos_(dff|latch)", text) and "GCLK" not in text
    if is_storage:
        text = re.sub(r"^(\s*)buf \(", rf"\1buf #({FLOP_DELAY_NS}) (", text, flags=re.M)
    return text


def cell_library(work_dir):
    """A run-time copy of the kit's RVT models, renamed for every threshold voltage."""
    work_dir = Path(work_dir)
    target = work_dir / "asap7_cells.v"
    if target.is_file():
        return target
    work_dir.mkdir(parents=True, exist_ok=True)
    source = ""
    for name in MODEL_FILES:
        source += require_file(STDCELL_DIR / name).read_text() + "\n"
    source = re.sub(r"^module\b.*?^endmodule\b", _module_body, source, flags=re.S | re.M)
    copies = []
    for flavor in FLAVORS:
        copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", source))
    temporary = target.with_suffix(".tmp")
    temporary.write_text("\n".join(copies))
    temporary.rename(target)
    return target


# NETLIST PORTS
def module_ports(netlist, module):
    """Ports of one module as a list of (direction, name, width)."""
    text = require_file(netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(module)}\s*\(", text, flags=re.M)
    if not start:
        raise CheckFailure(f"{netlist} holds no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    pattern = r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;"
    for direction, high, low, name in re.findall(pattern, body, flags=re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name, width))
    if not ports:
        raise CheckFailure(f"no ports read for {module} in {netlist}")
    return ports


def declare(kind, name, width, value=None):
    vector = f"[{width - 1}:0] " if width > 1 else ""
    initial = f" = {width}'d{value}" if value is not None else ""
    return f"  {kind} {vector}{name}{initial};\n"


# NETLIST NAMES
def check_names(netlist):
    """Verilog keeps instances and nets in one name space, so a simulator refuses a clash."""
    text = require_file(netlist).read_text()
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, flags=re.M))
    instances = re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M)
    clashes = [name for name in instances if name in nets]
    if clashes:
        raise CheckFailure(f"{netlist}: {len(clashes)} instances share a net's name (first {clashes[0]}), "
                           f"which no Verilog simulator accepts")


# SIMULATION
def run_icarus(work_dir, bench_file, sources, top, timeout):
    work_dir = Path(work_dir).resolve()
    binary = work_dir / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, str(Path(bench_file).resolve())]
    command += [str(Path(source).resolve()) for source in sources]
    compiled = subprocess.run(command, cwd=work_dir, capture_output=True, text=True, timeout=timeout)
    (work_dir / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        tail = (compiled.stdout + compiled.stderr).strip().splitlines()[-5:]
        raise CheckFailure("iverilog failed: " + " | ".join(tail))
    simulated = subprocess.run(["vvp", "-n", str(binary)], cwd=work_dir, capture_output=True, text=True,
                               timeout=timeout)
    (work_dir / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        tail = (simulated.stdout + simulated.stderr).strip().splitlines()[-5:]
        raise CheckFailure("vvp failed: " + " | ".join(tail))
    if "BENCH DONE" not in simulated.stdout:
        raise CheckFailure(f"simulation ended early, see {work_dir}/simulation.log")
    return simulated.stdout
