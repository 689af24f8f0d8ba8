# Shared work of the gate checks

import fnmatch
import json
import os
import re
import shutil
import signal
import subprocess
import threading
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GATE_MODULES = ("cal_clock_gate", "cal_leaf_gate")
TIME_LIMIT_S = 600
OPEN_SUFFIX = "_open"

# Gate enables held at 1 in the open copy
OPEN_ENABLES = {
    "cal_clock_gate.sv": ("enable_retimed <= enable | !rst_n;", "enable_retimed <= 1'b1;"),
    "cal_leaf_gate.sv": (".ENA  (enable | !rst_n),", ".ENA  (1'b1),"),
}

# Arrays of pipeline stages, each element loaded from the stage before at every edge, which the elaborated netlist
# keeps as memories: the CORDIC of the solver and the synchronizers of the capture write counts (fnmatch patterns,
# with the brackets of an index escaped)
PIPELINE_ARRAYS = ("u_solver.u_cordic.tag", "u_solver.u_cordic.vector", "u_solver.u_cordic.x", "u_solver.u_cordic.y",
                   "u_solver.u_cordic.z", "u_corr.g_count[[]*[]].u_count_sync.stage")

# Planted faults: file, text, replacement and what it does
FAULTS = {
    "settling": [
        ("cal_cfg_regs.sv", ".enable      (ctrl_write || settling),", ".enable      (ctrl_write),",
         "settling taken out of the enable of u_cfg.u_ctrl_gate"),
    ],
    "last_word": [
        ("cal_coef_stream.sv", "if (coef_writing | frame_active) begin",
         "if (coef_writing | (frame_active & ~coef_last)) begin",
         "the stream hold count stops reloading once the last word is presented"),
        ("cal_coef_stream.sv", "stream_clk_en <= coef_writing | frame_active |",
         "stream_clk_en <= coef_writing | (frame_active & ~coef_last) |",
         "the stream gate enable drops frame_active once the last word is presented"),
    ],
    "root_reset": [
        ("cal_clock_gate.sv", ".ENA  (enable_retimed | !rst_n),", ".ENA  (enable_retimed),",
         "the root gates open on their domain's reset only through the retiming flop"),
    ],
    "round_reset": [
        ("cal_pilot_sched.sv", "  cal_leaf_gate u_round_gate (\n    .clk         (clk),\n    .rst_n       (rst_n),",
         "  cal_leaf_gate u_round_gate (\n    .clk         (clk),\n    .rst_n       (1'b1),",
         "u_sched.u_round_gate no longer opens in the sample reset"),
    ],
}


class CopyError(Exception):
    pass


def say(name, message):
    print(f"{name}: {message}", flush=True)


def rtl_sources(rtl_dir):
    design = json.loads((ROOT / "design.json").read_text())
    files = [Path(rtl_dir) / Path(name).name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CopyError(f"missing RTL: {', '.join(missing)}")
    return files


def model_sources():
    models = sorted((ROOT / "rtl" / "models").glob("*.v"))
    if not models:
        raise CopyError("no memory models in rtl/models")
    return models


def kit_cells(kit_dir):
    cells = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not cells:
        raise CopyError(f"no kit cell models in '{kit_dir}'")
    return cells


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise CopyError(f"'{old.strip()}' found {count} times in {where}, not once")
    return text.replace(old, new)


# Copy the RTL and the memory models with every gate held open and every module renamed
def open_copy(rtl_dir, target):
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    sources = rtl_sources(rtl_dir) + model_sources()
    texts = {path.name: path.read_text() for path in sources}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")

    written = []
    for name, text in texts.items():
        if name in OPEN_ENABLES:
            old, new = OPEN_ENABLES[name]
            text = replace_once(text, old, new, name)
        text = pattern.sub(lambda match: match.group(1) + OPEN_SUFFIX, text)
        path = target / name
        path.write_text(text)
        written.append(path)
    return written


# Copy the RTL with one planted fault
def planted_copy(rtl_dir, target, fault):
    if fault not in FAULTS:
        raise CopyError(f"unknown fault '{fault}' (one of {', '.join(FAULTS)})")
    target = Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for path in rtl_sources(rtl_dir):
        (target / path.name).write_text(path.read_text())
    notes = []
    for name, old, new, note in FAULTS[fault]:
        path = target / name
        path.write_text(replace_once(path.read_text(), old, new, path))
        notes.append(note)
    return target, notes


# Write stand-ins for the kit cells that the RTL instantiates, with the ports of the kit's models
def cell_stubs(rtl_dir, kit_dir, path):
    used = set()
    for source in rtl_sources(rtl_dir):
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_[RLS])\s+\w+\s*\(", source.read_text(), re.M))
    stubs = []
    for cell in sorted(used):
        for model in kit_cells(kit_dir):
            found = re.search(r"^module\s+" + cell + r"\s*\((.*?)\);(.*?)^endmodule", model.read_text(), re.M | re.S)
            if found:
                break
        else:
            raise CopyError(f"kit cell {cell} not found in {kit_dir}")
        directions = re.findall(r"^\s*((?:input|output)\s+[^;]+;)", found.group(2), re.M)
        stubs.append(f"(* blackbox *)\nmodule {cell} ({found.group(1)});\n  " + "\n  ".join(directions)
                     + "\nendmodule\n")
    Path(path).write_text("".join(stubs))


# List every register and memory behind a gate, from the elaborated design
def gated_registers(rtl_dir, kit_dir, work, name):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    stubs = work / "kit_cells.v"
    cell_stubs(rtl_dir, kit_dir, stubs)
    netlist = work / "elaborated.json"
    files = " ".join(str(path) for path in [stubs] + rtl_sources(rtl_dir) + model_sources())
    script = f"read_slang --ignore-assertions --top copepodin_cal {files}; proc; flatten; write_json {netlist}"
    command = [os.environ.get("YOSYS", "yosys"), "-q", "-l", str(work / "elaborate.log"), "-p", script]
    say(name, f"elaborating {rtl_dir} to list the registers behind the gates")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    if result.returncode != 0:
        raise CopyError(f"elaboration failed (log {work / 'elaborate.log'}): {result.stdout.strip()[-400:]}")
    design = json.loads(netlist.read_text())["modules"]["copepodin_cal"]
    cells = design["cells"]

    # Bits joined by buffers carry the same signal
    joined = {}

    def origin(bit):
        while joined.get(bit, bit) != bit:
            bit = joined[bit]
        return bit

    for cell in cells.values():
        if cell["type"] in ("$buf", "$pos"):
            for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                if isinstance(source, int) and isinstance(sink, int):
                    joined[origin(sink)] = origin(source)

    names = defaultdict(list)
    for net, info in design["netnames"].items():
        if info.get("hide_name"):
            continue
        for bit in info["bits"]:
            names[origin(bit)].append(net)

    def top_name(bit, what):
        found = sorted(net for net in names[origin(bit)] if "." not in net)
        if not found:
            raise CopyError(f"{what} has no name at the top")
        return found[0]

    # A gate whose reset input is tied has no reset to report
    def reset_name(bit):
        found = [] if isinstance(bit, str) else sorted(net for net in names[origin(bit)] if "." not in net)
        return found[0] if found else ""

    # Gates are the kit cells inside the gate wrappers, not those of the root muxes
    gates = {}
    for cell_name, cell in cells.items():
        source = cell.get("attributes", {}).get("src", "")
        if cell["type"].startswith("ICG") and any(f"/{module}.sv:" in source for module in GATE_MODULES):
            instance = cell_name.rsplit(".", 1)[0]
            reset = design["netnames"].get(f"{instance}.rst_n")
            if not reset:
                raise CopyError(f"no reset input found for {instance}")
            gates[origin(cell["connections"]["GCLK"][0])] = {
                "gate": instance,
                "root": top_name(cell["connections"]["CLK"][0], f"the clock of {instance}"),
                "reset": reset_name(reset["bits"][0]),
            }
    if not gates:
        raise CopyError("no gate found in the elaborated design")

    # A register whose next value never depends on its own value (a pipeline stage) holds no state, so it may
    # differ from the open copy while its gate is closed and is judged through the state and outputs that it feeds
    drivers = {}
    for cell in cells.values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        drivers[origin(bit)] = cell

    def feeds_itself(cell):
        own = {origin(bit) for bit in cell["connections"]["Q"] if isinstance(bit, int)}
        frontier = [origin(bit) for bit in cell["connections"]["D"] if isinstance(bit, int)]
        visited = set()
        while frontier:
            bit = frontier.pop()
            if bit in own:
                return True
            if bit in visited:
                continue
            visited.add(bit)
            driver = drivers.get(bit)
            if driver is None or "dff" in driver["type"] or driver["type"].startswith("$mem"):
                continue
            for port, direction in driver.get("port_directions", {}).items():
                if direction == "input":
                    frontier += [origin(source) for source in driver["connections"][port] if isinstance(source, int)]
        return False

    registers = {}
    for cell_name, cell in cells.items():
        kind = cell["type"]
        is_memory = kind == "$memwr_v2"
        if not (is_memory or kind.endswith("dff") or kind.endswith("dffe") or kind in ("$dffsr", "$dffsre")):
            continue
        gate = gates.get(origin(cell["connections"]["CLK"][0]))
        if not gate:
            continue
        if is_memory:
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            info = design["memories"][memory]
            kind = "pipeline" if any(fnmatch.fnmatchcase(memory, name) for name in PIPELINE_ARRAYS) else "memory"
            registers.setdefault(memory, dict(gate, kind=kind, bits=info["width"] * info["size"],
                                              source=info["attributes"].get("src", "")))
        else:
            if not cell_name.startswith("$driver$"):
                raise CopyError(f"register cell {cell_name} carries no variable name")
            entry = registers.setdefault(cell_name[len("$driver$"):], dict(gate, kind="pipeline", bits=0, source=""))
            entry["bits"] += len(cell["connections"]["Q"])
            if feeds_itself(cell):
                entry["kind"] = "register"

    missing = [name for name in PIPELINE_ARRAYS if not any(fnmatch.fnmatchcase(found, name) for found in registers)]
    if missing:
        raise CopyError(f"pipeline arrays not found behind a gate: {', '.join(missing)}")
    found = sorted({gate["gate"] for gate in gates.values()})
    return found, registers


# Count the unpacked dimensions of a memory in its declaration
def unpacked_dimensions(register, info):
    if info["kind"] != "memory":
        return 0
    file_name, line = re.match(r"(.+?):(\d+)", info["source"]).groups()
    text = (ROOT / file_name).read_text().splitlines()[int(line) - 1]
    variable = register.rsplit(".", 1)[-1]
    declared = re.search(r"\b" + re.escape(variable) + r"\s*((?:\[[^\]]+\]\s*)+)", text)
    if not declared:
        raise CopyError(f"no declaration of {variable} at {info['source']}")
    return len(re.findall(r"\[", declared.group(1)))


# Write the comparison of every gated register of two copies, in each cycle of its ungated root
def write_compare(all_registers, gated, opened, path, label):
    registers = {name: info for name, info in all_registers.items() if info["kind"] != "pipeline"}
    pipelines = sorted(name for name, info in all_registers.items() if info["kind"] == "pipeline")
    roots = sorted({info["root"] for info in registers.values()})
    ordered = sorted(registers, key=lambda register: (registers[register]["root"], registers[register]["gate"],
                                                      register))
    gates = sorted({info["gate"] for info in registers.values()})
    quoted_gates = ", ".join(f'"{gate}"' for gate in gates)
    lines = [
        "// Registers behind the clock gates",
        "`timescale 1ns/1ps",
        "",
        "module gate_registers;",
        "",
        f"  localparam int REGISTERS = {len(ordered)};",
        f"  localparam int GATES = {len(gates)};",
        f"  localparam int ROOTS = {len(roots)};",
        "",
        "  int      differences;",
        "  int      differing;",
        "  bit      seen [REGISTERS];",
        "  int      differing_cycles [REGISTERS];",
        "  int      reset_cycles [REGISTERS];",
        "  string   register_resets [REGISTERS];",
        "  realtime first_time [REGISTERS];",
        "  realtime last_time [REGISTERS];",
        "  string   register_names [REGISTERS];",
        "  int      register_gates [REGISTERS];",
        "  int      gate_differing [GATES];",
        "  bit      started [ROOTS];",
        "  longint  cycles [ROOTS];",
        "  longint  skipped [ROOTS];",
        f"  string   gate_names [GATES] = '{{{quoted_gates}}};",
        "",
        "  // Count every differing cycle and report the first of each register",
        "  task automatic differ(input int index, input int gate, input int root, input string name,",
        "                        input string reset, input bit in_reset, input string values);",
        "    differences++;",
        "    if (last_time[index] != $realtime) begin",
        "      differing_cycles[index]++;",
        "      reset_cycles[index] += in_reset;",
        "      last_time[index] = $realtime;",
        "    end",
        "    if (!seen[index]) begin",
        "      seen[index] = 1'b1;",
        "      first_time[index] = $realtime;",
        "      register_names[index] = name;",
        "      register_gates[index] = gate;",
        "      register_resets[index] = reset;",
        "      differing++;",
        "      gate_differing[gate]++;",
        "      if (differing <= 40) begin",
        f"        $display(\"MISS: {label}: %s behind %s differs at %0.3f ns, root cycle %0d: %s\", name,",
        "                 gate_names[gate], $realtime, cycles[root], values);",
        "      end",
        "    end",
        "  endtask",
        "",
    ]

    for root_index, root in enumerate(roots):
        resets = sorted({info["reset"] for info in registers.values() if info["root"] == root and info["reset"]})
        released = " && ".join([f"{gated}.{reset} === 1'b1" for reset in resets] or ["1'b1"])
        lines += [
            f"  // {root}, on its falling edge, from the end of the first {' and '.join(resets) or 'reset'} on",
            f"  always @(negedge {gated}.{root}) begin",
            f"    if (!started[{root_index}] && {released}) begin",
            f"      started[{root_index}] = 1'b1;",
            "    end",
            f"    if (!started[{root_index}]) begin",
            f"      skipped[{root_index}]++;",
            "    end else begin",
            f"      cycles[{root_index}]++;",
        ]
        for index, register in enumerate(ordered):
            info = registers[register]
            if info["root"] != root:
                continue
            gate = gates.index(info["gate"])
            left = f"{gated}.{register}"
            right = f"{opened}.{register}"
            dimensions = unpacked_dimensions(register, info)
            reset = (f"\"{info['reset']}\", {gated}.{info['reset']} !== 1'b1" if info["reset"]
                     else "\"none\", 1'b0")
            if dimensions == 0:
                lines += [f"      if ({left} !== {right}) begin",
                          f"        differ({index}, {gate}, {root_index}, \"{register}\", {reset},",
                          f"               $sformatf(\"gated %h, open %h\", {left}, {right}));",
                          "      end"]
            else:
                indices = ", ".join(f"i{dimension}" for dimension in range(dimensions))
                element = "".join(f"[i{dimension}]" for dimension in range(dimensions))
                lines += [f"      foreach ({left}[{indices}]) begin",
                          f"        if ({left}{element} !== {right}{element}) begin",
                          f"          differ({index}, {gate}, {root_index}, \"{register}\", {reset},",
                          f"                 $sformatf(\"word %0d, gated %h, open %h\", i0, {left}{element}, "
                          f"{right}{element}));",
                          "        end",
                          "      end"]
        lines += ["    end", "  end", ""]

    # Summary at the end of the run
    bits = sum(info["bits"] for info in registers.values())
    memories = sum(1 for info in registers.values() if info["kind"] == "memory")
    cycle_text = ", ".join(f"%0d {root}" for root in roots)
    cycle_values = ", ".join(f"cycles[{index}]" for index in range(len(roots)))
    skipped_values = ", ".join(f"skipped[{index}]" for index in range(len(roots)))
    summary = f"MISS: {label}: %s behind %s differs in %0d cycles, %0d of them in reset (%s), from %0.3f to %0.3f ns"
    lines += ["  final begin",
              f"    $display(\"{label}: compared {len(ordered)} registers ({memories} of them memories, {bits} bits) "
              f"behind {len(gates)} gates in {cycle_text} cycles\", {cycle_values});",
              f"    $display(\"{label}: before the first reset ended, {cycle_text} cycles were not compared\", "
              f"{skipped_values});",
              f"    $display(\"{label}: {len(pipelines)} pipeline registers behind the gates, whose next value never "
              f"depends on their own, are judged through the state and outputs that they feed\");"]
    for gate_index, gate in enumerate(gates):
        count = sum(1 for info in registers.values() if info["gate"] == gate)
        gate_bits = sum(info["bits"] for info in registers.values() if info["gate"] == gate)
        lines.append(f"    $display(\"{label}: gate {gate}, {count} registers, {gate_bits} bits, "
                     f"%0d differ\", gate_differing[{gate_index}]);")
    lines += ["    for (int index = 0; index < REGISTERS; index++) begin",
              "      if (seen[index]) begin",
              f"        $display(\"{summary}\",",
              "                 register_names[index], gate_names[register_gates[index]], differing_cycles[index],",
              "                 reset_cycles[index], register_resets[index], first_time[index], last_time[index]);",
              "      end",
              "    end",
              f"    $display(\"{label}: %0d registers differ, %0d differences in all\", differing, differences);",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(ordered), bits


def write_table(registers, path):
    rows = ["register\tgate\troot\treset\tkind\tbits"]
    for register in sorted(registers):
        info = registers[register]
        rows.append(f"{register}\t{info['gate']}\t{info['root']}\t{info['reset']}\t{info['kind']}\t{info['bits']}")
    Path(path).write_text("\n".join(rows) + "\n")


# Run one simulation from the repository root, echoing the lines that the pattern picks
def simulate(name, label, command, log_path, progress):
    say(name, f"{label}: {command}")
    lines = []
    start = time.monotonic()
    process = subprocess.Popen(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)

    # Kill the whole simulator group when it overruns
    timer = threading.Timer(TIME_LIMIT_S, os.killpg, (process.pid, signal.SIGKILL))
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if progress.search(line):
                print(f"  {line}", end="", flush=True)
    code = process.wait()
    overran = not timer.is_alive()
    timer.cancel()
    return (None if overran else code), lines, time.monotonic() - start


# Judge a run by its exit code, its pass line and the summaries of both monitors
def monitor_problems(label, code, lines, pass_line):
    problems = []
    if code is None:
        problems.append(f"simulation ran past {TIME_LIMIT_S} s")
    elif code != 0:
        problems.append(f"simulator exit code {code}")
    if pass_line not in lines:
        problems.append(f"no '{pass_line}' line")
    compared = [line for line in lines if re.match(rf"{label}: compared \d+ registers", line)]
    differing = [line for line in lines if re.match(rf"{label}: \d+ registers differ", line)]
    outputs = [line for line in lines if re.match(rf"{label}: compared \d+ outputs", line)]
    if not compared or not differing or not outputs:
        problems.append("no summary from the monitor (did the run end?)")
        return problems, ""
    if not differing[-1].startswith(f"{label}: 0 registers differ"):
        problems.append(differing[-1].split(": ", 1)[1])
    if not outputs[-1].endswith(" 0 differences"):
        problems.append(outputs[-1].split(": ", 1)[1])
    cycles = [int(value) for value in re.findall(r"(\d+) clk_\w+", compared[-1])]
    if not cycles or min(cycles) == 0:
        problems.append(f"a root clock ran no compared cycle: {compared[-1]}")
    return problems, f"{compared[-1].split(': ', 1)[1]}; {outputs[-1].split(': ', 1)[1]}"


# Write the gated copy under test, the open copy and the register comparison, and list the sources
def prepare(name, work, fault, top, monitor, benches):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    kit = os.environ.get("KIT_MODELS", "")
    for folder in ("open", "planted", "registers"):
        shutil.rmtree(work / folder, ignore_errors=True)
    rtl_dir = ROOT / "rtl"
    if fault:
        rtl_dir, notes = planted_copy(rtl_dir, work / "planted", fault)
        for note in notes:
            say(name, f"planted fault: {note}")
    opened = open_copy(ROOT / "rtl", work / "open")
    say(name, f"open copy in {work / 'open'}, every {' and '.join(GATE_MODULES)} enable held at 1")

    gates, registers = gated_registers(rtl_dir, kit, work / "registers", name)
    compare = work / "registers" / "gate_registers.sv"
    count, bits = write_compare(registers, f"{top}.dut", f"{top}.{monitor}.open_copy", compare, name)
    write_table(registers, work / "registers" / "gate_registers.tsv")
    say(name, f"{count} registers ({bits} bits) behind {len(gates)} gates: {', '.join(gates)}")
    return model_sources() + kit_cells(kit) + rtl_sources(rtl_dir) + opened + benches + [compare]
