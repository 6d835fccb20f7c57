from pyosys import libyosys as ys


def name_of(item):
    return item.str() if isinstance(item, ys.IdString) else item.name.str()


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def constant(value, width=1):
    return ys.SigSpec(ys.Const(value, width))


class UngateClocks(ys.Pass):
    # A register on a kit clock gate loads on the edges where the gate's ENA or SE was high
    # in the low phase before, so it becomes a register with that load enable on the gate's
    # own clock, and a proof sees one clock. Run opt_clean first, so that ports name one net.

    def __init__(self):
        super().__init__("ungate_clocks", "replace kit clock gates by register load enables")

    def execute(self, args, design):
        for module in design.selected_whole_modules_warn():
            gates = [cell for cell in list(module.cells_.values()) if name_of(cell.type) == "\\ICGx1_ASAP7_75t_R"]
            gated_clocks = set()
            for gate in gates:
                gate_name = name_of(gate.name)
                gated = ys.log_signal(port(gate, "GCLK"))
                gated_clocks.add(gated)
                enable = module.addWire(ys.IdString("$ungate_enable" + gate_name))
                module.addOr(ys.IdString("$ungate_or" + gate_name), port(gate, "ENA"), port(gate, "SE"),
                             ys.SigSpec(enable))
                moved = 0
                for cell in list(module.cells_.values()):
                    if name_of(cell.type) != "$dff" or ys.log_signal(port(cell, "CLK")) != gated:
                        continue
                    name = cell.name
                    data = port(cell, "D")
                    output = port(cell, "Q")
                    module.remove(cell)
                    module.addDffe(name, port(gate, "CLK"), ys.SigSpec(enable), data, output)
                    moved += 1
                if moved == 0:
                    ys.log_error("clock gate %s drives no register\n" % gate_name)
                module.remove(gate)
                ys.log("%s: %d registers on a load enable\n" % (gate_name, moved))
            # every register must now be on a clock input of the module
            inputs = {ys.log_signal(ys.SigSpec(wire)) for wire in list(module.wires_.values()) if wire.port_input}
            for cell in list(module.cells_.values()):
                for port_id, signal in cell.connections().items():
                    if cell.input(port_id) and ys.log_signal(signal) in gated_clocks:
                        ys.log_error("cell %s still takes a gated clock\n" % name_of(cell.name))
                if cell.is_builtin_ff() and ys.log_signal(port(cell, "CLK")) not in inputs:
                    ys.log_error("register %s is on %s, not on a clock input\n"
                                 % (name_of(cell.name), ys.log_signal(port(cell, "CLK"))))


class JoinMacroReads(ys.Pass):
    # join_macro_reads TYPE INPUT: every macro of TYPE is cut out and its read data becomes
    # the one free input INPUT, so that equal macro pins in two copies stand for equal contents.

    def __init__(self):
        super().__init__("join_macro_reads", "cut out macros and give their reads one free input")

    def execute(self, args, design):
        macro_type = "\\" + args[1]
        for module in design.selected_whole_modules_warn():
            macros = [cell for cell in list(module.cells_.values()) if name_of(cell.type) == macro_type]
            if not macros:
                ys.log_error("no cell of type %s\n" % args[1])
            shared = module.addWire(ys.IdString("\\" + args[2]), port(macros[0], "rd_out").size())
            shared.port_input = True
            for macro in macros:
                module.connect(port(macro, "rd_out"), ys.SigSpec(shared))
                ys.log("%s: read data from %s\n" % (name_of(macro.name), args[2]))
                module.remove(macro)
            module.fixup_ports()


class StickCell(ys.Pass):
    # stick_cell MODE WIRE BIT PATH: from the cell that drives bit BIT of WIRE, follow PATH, a
    # list of input ports joined by dots, to the cell that drives each, and hold the last port
    # of the path at 0 or 1 (MODE const0, const1) or invert it (inv). A path of the driving
    # cell's output port changes that output. Run before opt, so that no other logic shares
    # the cell.

    def __init__(self):
        super().__init__("stick_cell", "stick or invert one bit of one cell port")

    def execute(self, args, design):
        mode, wire_name, bit, path = args[1:5]
        for module in design.selected_whole_modules_warn():
            wire = module.wire(ys.IdString("\\" + wire_name))
            if wire is None:
                ys.log_error("no wire %s\n" % wire_name)
            cell, port_id, index = self.driver(module, ys.SigSpec(wire).extract(int(bit), 1))
            steps = path.split(".")
            for step in steps[:-1]:
                signal = cell.getPort(ys.IdString("\\" + step))
                cell, port_id, index = self.driver(module, signal.extract(index if signal.size() > index else 0, 1))
            last = ys.IdString("\\" + steps[-1])
            if not cell.hasPort(last):
                ys.log_error("cell %s has no port %s\n" % (name_of(cell.name), steps[-1]))
            original = cell.getPort(last)
            index = index if original.size() > index else 0
            if cell.output(last):
                fresh = module.addWire(ys.IdString("$stick_output"), original.size())
                cell.setPort(last, ys.SigSpec(fresh))
                source_bit = ys.SigSpec(fresh).extract(index, 1)
            else:
                source_bit = original.extract(index, 1)
            if mode == "inv":
                flipped = module.addWire(ys.IdString("$stick_inverted"))
                module.addNot(ys.IdString("$stick_not"), source_bit, ys.SigSpec(flipped))
                replacement = ys.SigSpec(flipped)
            elif mode in ("const0", "const1"):
                replacement = constant(int(mode == "const1"))
            else:
                ys.log_error("unknown mode %s\n" % mode)
            if cell.output(last):
                changed = ys.SigSpec(fresh)
                changed.replace(index, replacement)
                module.connect(original, changed)
            else:
                changed = ys.SigSpec(original)
                changed.replace(index, replacement)
                cell.setPort(last, changed)
            ys.log("stick_cell: %s %s (%s at %s), port %s bit %d\n" % (mode, name_of(cell.name), name_of(cell.type),
                                                                        cell.get_src_attribute(), steps[-1], index))

    @staticmethod
    def driver(module, target):
        wanted = ys.log_signal(target)
        for cell in list(module.cells_.values()):
            for port_id, signal in cell.connections().items():
                if not cell.output(port_id):
                    continue
                for index in range(signal.size()):
                    if ys.log_signal(signal.extract(index, 1)) == wanted:
                        return cell, port_id, index
        ys.log_error("nothing drives %s\n" % wanted)


# the instances must stay referenced, or Yosys calls into freed passes
passes = [UngateClocks(), JoinMacroReads(), StickCell()]
