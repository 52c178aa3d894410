#!/usr/bin/env python3
# Pin antenna areas for the abstract

import re
import sys


def fail(message):
    sys.exit(f"antenna: FAIL {message}")


# Read the kit's cell antenna areas and the routing layers' widths
def read_kit(paths):
    gates = {}
    diffusions = {}
    widths = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "ANTENNAGATEAREA" and macro and pin:
                key = (macro, pin)
                gates[key] = max(gates.get(key, 0.0), float(words[1]))
            elif words[0] == "ANTENNADIFFAREA" and macro and pin:
                key = (macro, pin)
                diffusions[key] = max(diffusions.get(key, 0.0), float(words[1]))
            elif words[0] == "LAYER" and not macro and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and not macro and layer and len(words) == 3 and words[2] == ";":
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    return gates, diffusions, widths


# Read the components and the nets of the port pins from the final DEF
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section, re.M):
        masters[name] = master
    nets = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in section.split(";")[1:]:
        if "( PIN " not in statement:
            continue
        head, _, wiring = statement.partition("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        ports = [pin for instance, pin in pins if instance == "PIN"]
        cells = [(instance, pin) for instance, pin in pins if instance != "PIN"]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        for port in ports:
            nets[port] = (cells, wiring, rule.group(1) if rule else None)
    return units, masters, nets


# Add up the metal area of a net's routed wiring by layer
def metal_area(wiring, widths, units):
    areas = {}
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    layer = None
    point = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            point = None
            index += 1
            layer = tokens[index]
        elif token in widths and layer is None:
            layer = token
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2 or len(values) > 3:
                fail(f"unparsed point {' '.join(values)}")
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if layer not in widths:
                fail(f"wire on {layer}, which has no width")
            if point is not None:
                length = abs(x - point[0]) + abs(y - point[1])
                width = widths[layer]
                areas[layer] = areas.get(layer, 0.0) + (length / units + width) * width
            point = (x, y)
            index = end
        elif token == "RECT":
            end = tokens.index(")", index)
            x1, y1, x2, y2 = (float(value) for value in tokens[index + 2:end])
            areas[layer] = areas.get(layer, 0.0) + abs(x2 - x1) * abs(y2 - y1) / units / units
            index = end
        elif token in ("TAPER", "+"):
            pass
        elif point is None:
            fail(f"unparsed token {token} in the wiring")
        index += 1
    return areas


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: lef_antenna.py ABSTRACT_LEF FINAL_DEF HEADER KIT_LEF...")
    abstract, final_def, header = sys.argv[1:4]
    gates, diffusions, widths = read_kit(sys.argv[4:])
    units, masters, nets = read_def(final_def)

    # Find each port's gate and diffusion area inside the block
    antennas = {}
    for port, (cells, wiring, rule) in nets.items():
        gate = 0.0
        diffusion = 0.0
        for instance, pin in cells:
            master = masters.get(instance.replace("\\", ""), masters.get(instance))
            if master is None:
                fail(f"{port}: instance {instance} is not among the components")
            gate += gates.get((master, pin), 0.0)
            diffusion += diffusions.get((master, pin), 0.0)
        # Wider rules only make the area larger, so the default widths give a lower bound
        areas = metal_area(wiring, widths, units)
        antennas[port] = (gate, diffusion, areas, rule)

    # Write the abstract with the areas under each signal pin
    output = [header + "\n"]
    pin = None
    written = 0
    for line in open(abstract):
        output.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["USE", "SIGNAL"] and pin is not None:
            if pin not in antennas:
                fail(f"pin {pin} has no net in {final_def}")
            gate, diffusion, areas, rule = antennas[pin]
            for layer in sorted(areas):
                output.append(f"    ANTENNAPARTIALMETALAREA {areas[layer]:.4f} LAYER {layer} ;\n")
            if diffusion > 0:
                output.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;\n")
            if gate > 0:
                output.append("    ANTENNAMODEL OXIDE1 ;\n")
                output.append(f"      ANTENNAGATEAREA {gate:.4f} ;\n")
            written += 1
            pin = None
    missing = set(antennas) - set(word.split()[1] for word in output if word.startswith("  PIN "))
    if missing:
        fail(f"ports {' '.join(sorted(missing))} are not in {abstract}")
    sys.stdout.writelines(output)
    signals = set(word.split()[1] for word in output if word.startswith("  PIN ")) - {"VDD", "VSS"}
    without_gate = sorted(port for port in signals if antennas[port][0] == 0 and antennas[port][1] == 0)
    print(f"antenna: {written} signal pins given their areas; {len(without_gate)} with neither gate nor diffusion: "
          f"{' '.join(without_gate)}", file=sys.stderr)


if __name__ == "__main__":
    main()
