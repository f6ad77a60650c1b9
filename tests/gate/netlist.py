"""Instances, pins and net drivers of a flat gate-level netlist."""

import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate\w+)_\d+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for cell, name, body in INSTANCE.findall(self.text):
            if cell in KEYWORDS:
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in PIN.findall(body):
                net = net.strip()
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS and net:
                    self.drivers.setdefault(net, []).append((name, pin))

    def pad_on_port(self, port, kind):
        for name, cell in self.cells.items():
            if cell.startswith(kind) and self.pins[name].get("pad") == port:
                return name
        sys.exit(f"netlist: no {kind} pad on {port}")

    def driver(self, net):
        """The one driver of a net as (instance, pin), or None."""
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def source(self, net):
        """The driver of a net seen through buffers, delay cells and
        inverters, with the parity of the inversions on the way."""
        inverted = 0
        while True:
            found = self.driver(net)
            if found is None or not PASS_THROUGH.match(self.cells[found[0]]):
                return found, net, inverted
            inverted ^= self.cells[found[0]].startswith("sg13g2_inv_")
            net = self.pins[found[0]]["A"]

    def trace_chain(self, chain):
        """Flops of a scan chain from its scan_out end, whether the chain
        inverts, and what stopped the walk if it did not reach scan_in."""
        out_pad = self.pad_on_port(f"scan_out[{chain}]", "sg13g2_IOPadOut")
        in_pad = self.pad_on_port(f"scan_in[{chain}]", "sg13g2_IOPadIn")
        net = self.pins[out_pad]["c2p"]
        members = []
        visited = set()
        inverted = 0
        while True:
            found, net, parity = self.source(net)
            inverted ^= parity
            if found is None:
                return members, inverted, f"net {net} has no single driver"
            instance, pin = found
            if instance == in_pad:
                return members, inverted, None
            if "SCD" not in self.pins[instance] or pin not in ("Q", "Q_N"):
                return members, inverted, f"net {net} is driven by {self.cells[instance]} {instance}"
            if instance in visited:
                return members, inverted, f"{instance} is reached twice"
            visited.add(instance)
            members.append(instance)
            inverted ^= pin == "Q_N"
            net = self.pins[instance]["SCD"]

    def reconnect(self, instance, pin, net):
        """Netlist text with one pin of one instance moved to another net."""
        found = re.search(rf"\s{re.escape(instance)}\s*\(", self.text)
        if not found:
            sys.exit(f"netlist: instance {instance} not found")
        start = found.start()
        end = self.text.index(");", start)
        # an escaped name ends at white space
        if net.startswith("\\"):
            net += " "
        body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", self.text[start:end], count=1)
        if count != 1:
            sys.exit(f"netlist: {instance} has no pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]
