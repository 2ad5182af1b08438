import os
import re

MODULE = re.compile(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*$", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg"}


def kit_liberty():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")


def kit_models():
    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        f"{models}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{models}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{models}/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        f"{models}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]


# cell -> {"flop": bool, "pins": {pin: direction}, "function": {output: function}}
def read_cells(path):
    text = open(path).read()
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = text[start:end]
        pins = {}
        functions = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*pin\s*\(|\Z)", body, re.S | re.M):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "input"
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                functions[pin.group(1)] = function.group(1).replace(" ", "")
        cells[name] = {"flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None, "pins": pins, "function": functions}
    if not cells:
        raise ValueError(f"no cell read from {path}")
    return cells


# module -> {"ports": [(direction, msb, lsb, name)], "instances": [(cell, name, {pin: net})],
# "assigns": [(target, source)], "text": module text}
def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in MODULE.finditer(text):
        body = match.group(3)
        ports = [(p[0], int(p[1]) if p[1] else None, int(p[2]) if p[2] else None, p[3]) for p in PORT.findall(body)]
        instances = []
        for instance in INSTANCE.finditer(body):
            if instance.group(1) in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(instance.group(3))}
            instances.append((instance.group(1), instance.group(2).strip(), pins))
        assigns = [(a.strip(), b.strip()) for a, b in ASSIGN.findall(body)]
        modules[match.group(1)] = {"ports": ports, "instances": instances, "assigns": assigns, "text": match.group(0)}
    if not modules:
        raise ValueError(f"no module read from {path}")
    return modules


def port_bits(ports, name):
    for direction, msb, lsb, port in ports:
        if port == name:
            if msb is None:
                return [name]
            step = 1 if lsb <= msb else -1
            return [f"{name}[{i}]" for i in range(lsb, msb + step, step)]
    raise ValueError(f"no port {name}")


# The kit's cell models have no delays, so a flip-flop behind more clock buffers than its
# neighbour takes the neighbour's new value in the same time step. The module text is
# therefore rewritten with every flip-flop output reaching its net delay_ns late.
def delay_flop_outputs(module, cells, delay_ns):
    text = module["text"]
    wires = []
    assigns = []
    count = 0

    def rewrite(match):
        cell = match.group(1)
        if cell not in cells or not cells[cell]["flop"]:
            return match.group(0)
        outputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "output"]

        def late(connection):
            nonlocal count
            if connection.group(1) not in outputs or not connection.group(2).strip():
                return connection.group(0)
            count += 1
            wire = f"flop_output_{count}"
            wires.append(f" wire {wire};\n")
            assigns.append(f" assign #{delay_ns} {connection.group(2).strip()} = {wire};\n")
            return f".{connection.group(1)}({wire})"

        return match.group(0)[: match.start(3) - match.start(0)] + CONNECTION.sub(late, match.group(3)) + match.group(0)[match.end(3) - match.start(0):]

    text = INSTANCE.sub(rewrite, text)
    header = text.find(");") + 2
    end = text.rstrip().rfind("endmodule")
    return text[:header] + "\n" + "".join(wires) + text[header:end] + "".join(assigns) + text[end:], count


# ports alone, for a block that a simulation leaves out
def stub(module_name, ports):
    lines = [f"module {module_name} ({', '.join(p[3] for p in ports)});"]
    for direction, msb, lsb, name in ports:
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
