"""Flat structural Verilog as written by OpenROAD: ports, instances and assigns."""

import os
import re
import subprocess

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            text = channel.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            msb = int(width[1:].split(":")[0]) if width else None
            for name in names.split(","):
                self.ports[clean(name)] = (direction, msb)
        self.aliases = {}
        for left, right in re.findall(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r"|1'b[01])\s*;", text, re.M):
            self.union(clean(left), clean(right))
        self.instances = {}
        statement = re.compile(r"^\s*(\w+)\s+(" + NAME + r")\s*\((.*?)\)\s*;", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + NAME + r"|1'b[01])?\s*\)")
        for master, instance, body in statement.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            found = connection.findall(body)
            if len(found) != len(re.findall(r"\.\w+\s*\(", body)):
                raise ValueError(f"{path}: unparsed connection of {clean(instance)}")
            for pin, net in found:
                if net.startswith("{"):
                    pins[pin] = [clean(item) for item in net[1:-1].split(",")]
                elif net:
                    pins[pin] = clean(net)
            self.instances[clean(instance)] = (master, pins)
        if not self.instances:
            raise ValueError(f"{path}: no instances")
        unparsed = len(re.findall(r"^\s*\w+\s+" + NAME + r"\s*\(", text, re.M)) - len(self.instances)
        if unparsed != 1:
            raise ValueError(f"{path}: {unparsed - 1} instance statements not parsed")

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.aliases[a] = b

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def port_bits(self, name):
        direction, msb = self.ports[name]
        if msb is None:
            return [name]
        return [f"{name}[{i}]" for i in range(msb + 1)]

    def write(self, path):
        """Write the netlist back with one name for each group of assigned nets, and no instance named like a net."""
        def escaped(name):
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                return name
            return "\\" + name + " "

        port_bits = {}
        for name, (direction, _) in self.ports.items():
            for bit in self.port_bits(name):
                port_bits[bit] = direction
        groups = {}
        for net in list(self.aliases) + list(self.aliases.values()):
            groups.setdefault(self.find(net), set()).add(net)
        representative = {}
        for root, members in groups.items():
            ranked = sorted(members, key=lambda n: (not n.startswith("1'b"), port_bits.get(n) != "input",
                                                    n not in port_bits, n))
            for member in members:
                representative[member] = ranked[0]

        def name_of(net):
            net = representative.get(net, net)
            return net if net in port_bits or net.startswith("1'b") else escaped(net)

        def bits(net):
            return net if isinstance(net, list) else [net]

        def connection(net):
            if isinstance(net, list):
                return "{" + ", ".join(name_of(item) for item in net) + "}"
            return name_of(net)

        nets = set()
        for _, pins in self.instances.values():
            for net in pins.values():
                nets.update(representative.get(item, item) for item in bits(net))
        lines = [f"module {self.top} ({', '.join(self.ports)});"]
        for name, (direction, msb) in self.ports.items():
            width = f"[{msb}:0] " if msb is not None else ""
            lines.append(f"  {direction} {width}{name};")
        for net in sorted(nets):
            if net not in port_bits and not net.startswith("1'b"):
                lines.append(f"  wire {escaped(net)};")
        for bit in port_bits:
            if bit in representative and representative[bit] != bit:
                lines.append(f"  assign {bit} = {name_of(bit)};")
        for instance, (master, pins) in self.instances.items():
            connections = ", ".join(f".{pin}({connection(net)})" for pin, net in pins.items())
            label = instance + "_cell" if instance in nets or instance in port_bits else instance
            lines.append(f"  {master} {escaped(label)} ({connections});")
        lines.append("endmodule")
        with open(path, "w") as channel:
            channel.write("\n".join(lines) + "\n")

    def masters(self):
        return {master for master, _ in self.instances.values()}


def netlist_from_odb(odb_path, verilog_path):
    """Write the database's netlist with OpenROAD."""
    script = verilog_path + ".tcl"
    with open(script, "w") as channel:
        channel.write(f"read_db {odb_path}\nwrite_verilog {verilog_path}\n")
    log = verilog_path + ".log"
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", script],
                                stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(verilog_path):
        raise RuntimeError(f"openroad could not write {verilog_path} (see {log})")
