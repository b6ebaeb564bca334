"""Scan chains traced through a netlist: flops in order, and the chain's inversion."""

import liberty


class ChainError(Exception):
    pass


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.outputs = {}
        for name, module in modules.items():
            loads = {}
            drivers = {}
            for instance in module.instances:
                inputs = self.input_pins(instance)
                for pin, bits in instance.pins.items():
                    pin_bits = self.pin_bits(instance, pin, len(bits))
                    for pin_bit, net in zip(pin_bits, bits):
                        if pin in inputs:
                            loads.setdefault(net, []).append((instance, pin_bit))
                        else:
                            drivers[net] = (instance, pin_bit)
            for left, right in module.assigns:
                for target, source in zip(left, right):
                    loads.setdefault(source, []).append((None, target))
                    drivers[target] = (None, source)
            self.loads[name] = loads
            self.drivers[name] = drivers
            self.outputs[name] = set()
            for port, direction in module.directions.items():
                if direction == "output":
                    self.outputs[name].update(module.port_bits(port))

    def input_pins(self, instance):
        if instance.cell in self.modules:
            module = self.modules[instance.cell]
            return {port for port, direction in module.directions.items() if direction == "input"}
        if instance.cell in self.cells:
            return set(self.cells[instance.cell]["inputs"])
        return set()

    def pin_bits(self, instance, pin, width):
        if instance.cell in self.modules:
            bits = self.modules[instance.cell].port_bits(pin)
            if len(bits) == width:
                return bits
        return [pin] if width == 1 else ["%s[%d]" % (pin, width - 1 - index) for index in range(width)]

    def is_scan_flop(self, cell):
        description = self.cells.get(cell)
        return description is not None and description["kind"] == "ff" and "SI" in description["inputs"] \
            and "SE" in description["inputs"]

    def flop_outputs(self, instance):
        """Output nets of a scan flop, each with 1 where it inverts SI during shift."""
        description = self.cells[instance.cell]
        state, complement = description["state"]
        result = []
        for pin in description["outputs"]:
            levels = []
            for scan_in in (0, 1):
                values = {name: 0 for name in description["inputs"]}
                values.update(SE=1, SI=scan_in)
                next_state = liberty.evaluate(description["next_state"], values)
                levels.append(liberty.evaluate(description["functions"][pin],
                                               {state: next_state, complement: 1 - next_state}))
            if levels[0] == levels[1]:
                continue
            bits = instance.pins.get(pin, [])
            if bits:
                result.append((bits[0], levels[0]))
        return result

    def buffer_polarity(self, cell):
        """0 for a buffer, 1 for an inverter, None for anything else."""
        description = self.cells.get(cell)
        if description is None or description["kind"] != "comb":
            return None
        if len(description["inputs"]) != 1 or len(description["outputs"]) != 1:
            return None
        function = description["functions"][description["outputs"][0]]
        pin = description["inputs"][0]
        low = liberty.evaluate(function, {pin: 0})
        high = liberty.evaluate(function, {pin: 1})
        if low == high:
            return None
        return low

    def reached(self, module_name, net, polarity, target, depth=0):
        """Chain elements that a net reaches through buffers and inverters."""
        found = []
        if depth > 64:
            return found
        if net == target:
            found.append(("port", net, polarity))
        for instance, pin in self.loads[module_name].get(net, []):
            if instance is None:
                found.extend(self.reached(module_name, pin, polarity, target, depth + 1))
                continue
            if instance.cell in self.modules:
                if pin == "scan_in":
                    found.append(("module", instance, polarity))
                continue
            if self.is_scan_flop(instance.cell):
                if pin == "SI":
                    found.append(("flop", instance, polarity))
                continue
            inverts = self.buffer_polarity(instance.cell)
            if inverts is None:
                continue
            output = self.cells[instance.cell]["outputs"][0]
            bits = instance.pins.get(output, [])
            if bits:
                found.extend(self.reached(module_name, bits[0], polarity ^ inverts, target, depth + 1))
        return found

    def trace(self, module_name, start, target, prefix=""):
        """Flops from the net start to the output port bit target, and the chain's inversion."""
        flops = []
        inversion = 0
        inversions = 0
        seen = set()
        sources = [(start, 0)]
        while True:
            found = []
            for net, polarity in sources:
                found.extend(self.reached(module_name, net, polarity, target))
            where = "after %d flops" % len(flops) if flops else "at its input"
            if not found:
                raise ChainError("%s: chain to %s breaks %s" % (module_name, target, where))
            if len(found) > 1:
                names = ", ".join(element[1].name if element[0] != "port" else element[1] for element in found[:4])
                raise ChainError("%s: chain to %s forks %s into %d loads (%s)"
                                 % (module_name, target, where, len(found), names))
            kind, element, polarity = found[0]
            inversion ^= polarity
            inversions += polarity
            if kind == "port":
                return flops, inversion, inversions
            if element.name in seen:
                raise ChainError("%s: chain to %s loops at %s" % (module_name, target, element.name))
            seen.add(element.name)
            if kind == "flop":
                flops.append(prefix + element.name)
                outputs = self.flop_outputs(element)
                if not outputs:
                    raise ChainError("%s: flop %s has no scan output" % (module_name, element.name))
                inverting = {level for _, level in outputs}
                if len(inverting) == 1:
                    inversion ^= outputs[0][1]
                    inversions += outputs[0][1]
                    sources = [(net, 0) for net, _ in outputs]
                else:
                    sources = [(net, level) for net, level in outputs]
            else:
                inner, inner_inversion, inner_inversions = self.trace(
                    element.cell, "scan_in", "scan_out", prefix + element.name + "::")
                flops.extend(inner)
                inversion ^= inner_inversion
                inversions += inner_inversions
                out_bits = element.pins.get("scan_out", [])
                if not out_bits:
                    raise ChainError("%s: %s has no scan_out connection" % (module_name, element.name))
                sources = [(out_bits[0], 0)]

    def clock_port(self, module_name, instance):
        """Input port whose clock reaches a flop, through buffers, inverters and clock gates."""
        module = self.modules[module_name]
        bits = instance.pins.get("CLK", [])
        net = bits[0] if bits else None
        for _ in range(64):
            if net is None:
                return "none"
            if module.directions.get(net.split("[")[0]) == "input":
                return net
            driver, pin = self.drivers[module_name].get(net, (None, None))
            if driver is None:
                net = pin
                continue
            description = self.cells.get(driver.cell, {})
            if description.get("kind") == "icg":
                source = description["icg"]["clock"]
            elif self.buffer_polarity(driver.cell) is not None:
                source = description["inputs"][0]
            else:
                return "logic"
            net = (driver.pins.get(source) or [None])[0]
        return "none"

    def chain_clocks(self, module_name, flops):
        """Clock ports of a chain's flops, each at the level of its own module."""
        by_name = {}

        def lookup(owner, name):
            if owner not in by_name:
                by_name[owner] = {instance.name: instance for instance in self.modules[owner].instances}
            return by_name[owner][name]

        clocks = set()
        for path in flops:
            parts = path.split("::")
            owner = module_name
            for part in parts[:-1]:
                owner = lookup(owner, part).cell
            clocks.add(self.clock_port(owner, lookup(owner, parts[-1])))
        return sorted(clocks)

    def scan_flops(self, module_name, prefix=""):
        names = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                names.extend(self.scan_flops(instance.cell, prefix + instance.name + "::"))
            elif self.is_scan_flop(instance.cell):
                names.append(prefix + instance.name)
        return names

    def tiles_on(self, flops):
        return sorted({name.split("::")[0].lstrip("\\") for name in flops if "::" in name})
