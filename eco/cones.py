"""Registers whose next-state cones differ between two synthesized netlists,
and the new netlist's gates that build them."""

import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests"))
import gate_sim  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def register_name(instance):
    """the RTL register a flop stands for, without the cell type suffix yosys adds"""
    return instance.split("$")[0] if "$" in instance else instance


def read(path):
    with open(path) as source:
        text = ATTRIBUTE.sub(" ", source.read())
    with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as copy:
        copy.write(text)
    try:
        return gate_sim.Netlist(copy.name)
    finally:
        os.unlink(copy.name)


class Cones:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.alias = {}
        for target, source in netlist.assigns:
            self.alias[target] = source
        for instance in netlist.instances:
            for pin, nets in instance.pins.items():
                if library.direction(instance.master, pin) == "output":
                    for index, net in enumerate(nets):
                        self.driver[net] = (instance, pin if len(nets) == 1 else f"{pin}[{index}]")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def root_nets(self):
        """every sequential input pin and output port, with its net"""
        table = {}
        for instance in self.netlist.instances:
            if not SEQUENTIAL.match(instance.master):
                continue
            for pin, nets in instance.pins.items():
                if self.library.direction(instance.master, pin) == "input":
                    for index, net in enumerate(nets):
                        bit = pin if len(nets) == 1 else f"{pin}[{index}]"
                        table[f"{register_name(instance.name)}/{bit}"] = net
        for name, kind in self.netlist.ports.items():
            if kind == "output":
                for bit in self.netlist.bits(name):
                    table[f"port:{bit}"] = bit
        return table

    def simulate(self, nets, leaves, width):
        """values of nets, bit-parallel, from the values of the cones' leaves"""
        mask = (1 << width) - 1
        values = {}
        for net in nets:
            stack = [self.resolve(net)]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf_value = None
                if current.startswith("constant:"):
                    leaf_value = mask if current.endswith("1") else 0
                elif current not in self.driver:
                    leaf_value = leaves(f"port:{current}")
                else:
                    instance, pin = self.driver[current]
                    if SEQUENTIAL.match(instance.master):
                        leaf_value = leaves(f"state:{register_name(instance.name)}/{pin}")
                if leaf_value is not None:
                    values[current] = leaf_value
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                inputs = {name: self.resolve(nets_[0]) for name, nets_ in instance.pins.items()
                          if self.library.direction(instance.master, name) == "input"}
                waiting = [net_ for net_ in inputs.values() if net_ not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                function = self.library.functions.get((instance.master, pin))
                if function is None:
                    raise gate_sim.SetupError(f"no function for {instance.master}/{pin}")
                values[current] = eval(function, {"pins": {name: values[net_] for name, net_ in inputs.items()}}) & mask
                stack.pop()
        return values


def compile_function(text):
    """a Liberty function as a Python expression over bit-parallel integers"""
    text = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    return compile(re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", text).strip(), "<liberty>", "eval")


class Library:
    """pin directions from the kit's Liberty, read once"""

    def __init__(self, paths):
        self.pins = {}
        self.functions = {}
        cell = None
        pin = None
        for path in paths:
            opener = open
            if path.endswith(".gz"):
                import gzip
                opener = gzip.open
            with opener(path, "rt") as source:
                for line in source:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and cell and pin:
                        self.pins[(cell, pin)] = match.group(1)
                        current = pin
                        continue
                    match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                    if match and cell:
                        self.functions[(cell, current)] = compile_function(match.group(1))

    def direction(self, master, pin):
        if (master, pin) not in self.pins:
            raise gate_sim.SetupError(f"no direction for {master}/{pin} in the Liberty read")
        return self.pins[(master, pin)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database-nets", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    before = Cones(read(arguments.before), library)
    after = Cones(read(arguments.after), library)
    old_roots = before.root_nets()
    new_roots = after.root_nets()

    # roots whose function differs on random leaf values; structure differs almost
    # everywhere, since ABC maps the whole netlist again
    import random
    generator = random.Random(1)
    width = 4096
    leaf_values = {}

    def leaves(name):
        if name not in leaf_values:
            leaf_values[name] = generator.getrandbits(width)
        return leaf_values[name]

    old_values = before.simulate(old_roots.values(), leaves, width)
    new_values = after.simulate(new_roots.values(), leaves, width)
    changed = sorted(root for root, net in new_roots.items()
                     if root not in old_roots
                     or new_values[after.resolve(net)] != old_values[before.resolve(old_roots[root])])
    removed = sorted(root for root in old_roots if root not in new_roots)
    print(f"{len(new_roots)} roots, {len(changed)} changed or new, {len(removed)} gone")
    for root in changed:
        print(f"  {'new' if root not in old_roots else 'changed'} {root}")
    for root in removed:
        print(f"  gone {root}")

    # The new cones are copied gate by gate down to flops, ports and nets that the
    # routed database already has with the same function, which are reused.
    database_nets = {}
    with open(arguments.database_nets) as source:
        for line in source:
            name = line.rstrip("\n")
            database_nets[name.replace("\\", "")] = name
    old_all = before.simulate(list(before.driver), leaves, width)
    new_all = after.simulate(list(after.driver), leaves, width)
    reusable = {}
    for net, value in old_all.items():
        ones = bin(value).count("1")
        if width // 16 <= ones <= width - width // 16 and net in database_nets:
            reusable.setdefault(value, net)

    flops = {}
    for instance in after.netlist.instances:
        if SEQUENTIAL.match(instance.master):
            flops[register_name(instance.name)] = instance
    old_registers = {register_name(instance.name) for instance in before.netlist.instances}
    patch = {"roots": [], "gates": {}, "flops": {}, "leaves": {}}

    def visit(net):
        net = after.resolve(net)
        if net in patch["leaves"]:
            return
        if net.startswith("constant:"):
            patch["leaves"][net] = {"constant": net[9:]}
            return
        if net not in after.driver:
            patch["leaves"][net] = {"port": net}
            return
        instance, output = after.driver[net]
        if SEQUENTIAL.match(instance.master):
            patch["leaves"][net] = {"register": register_name(instance.name), "pin": output}
            return
        if new_all[net] in reusable:
            patch["leaves"][net] = {"net": database_nets[reusable[new_all[net]]]}
            return
        if instance.name in patch["gates"]:
            return
        patch["gates"][instance.name] = {
            "master": instance.master,
            "pins": {pin: after.resolve(nets[0]) for pin, nets in instance.pins.items()}}
        for pin, nets in instance.pins.items():
            if library.direction(instance.master, pin) == "input":
                visit(nets[0])

    for root in changed:
        if root.startswith("port:"):
            net = root[5:]
        else:
            register, pin = root.rsplit("/", 1)
            instance = flops[register]
            net = instance.pins[pin][0]
            if register not in old_registers:
                patch["flops"][register] = {
                    "master": instance.master, "name": instance.name,
                    "pins": {name: after.resolve(nets[0]) for name, nets in instance.pins.items()},
                    "clock_peers": sorted(register_name(other.name) for other in after.netlist.instances
                                          if SEQUENTIAL.match(other.master) and other is not instance
                                          and after.resolve(other.pins.get("CLK", [""])[0]) == after.resolve(instance.pins["CLK"][0]))}
            if pin == "CLK":
                continue
        patch["roots"].append({"root": root, "net": after.resolve(net)})
        visit(net)
    for flop in patch["flops"].values():
        output = flop["pins"]["QN"]
        if output not in patch["leaves"]:
            patch["leaves"][output] = {"register": register_name(flop["name"]), "pin": "QN"}
    kinds = {}
    for leaf in patch["leaves"].values():
        kind = next(iter(leaf))
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{len(patch['gates'])} gates to copy, {len(patch['flops'])} new flops, leaves {kinds}")
    with open(arguments.output, "w") as target:
        json.dump(patch, target, indent=1, sort_keys=True)


if __name__ == "__main__":
    try:
        main()
    except gate_sim.SetupError as error:
        print(f"ERROR {error}")
        sys.exit(2)
