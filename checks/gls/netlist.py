"""Reads the kit cells of a flat Verilog netlist as the layout tool or synthesis writes it."""

import re
from pathlib import Path

PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(", re.S)
OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}


def plain(name):
    """A name without its Verilog escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Each kit cell with its pins and the text of its statement."""

    def __init__(self, path):
        self.statements = Path(path).read_text().split(";")
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for index, text in enumerate(self.statements):
            match = INSTANCE.match(text)
            if not match:
                continue
            name = plain(match[2])
            pins = {pin: plain(net) for pin, net in PIN.findall(text)}
            self.cells[name] = (index, match[1], pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def tie(self, name, pin, value):
        index, _, _ = self.cells[name]
        old = re.compile(r"\.%s\(\s*[^(){}]*?\s*\)" % pin)
        self.statements[index], count = old.subn(f".{pin}({value})", self.statements[index])
        if count != 1:
            raise ValueError(f"cannot tie {name}.{pin}")
        self.cells[name][2][pin] = value

    def write(self, path):
        Path(path).write_text(";".join(self.statements))
