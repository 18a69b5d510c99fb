#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco.py  Refused-commit flag mapped onto spare cells
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_db import Def, Lef, Liberty, LayoutError, Net, escape, fail, overlaps, read_nets  # noqa: E402

SPARE_PREFIX = 'spare_'
FANOUT_LIMIT = 8
ROUTE_LAYERS = ('Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3')
WINDOW_MARGIN = 30000
ORIGIN_MARGIN = 1000
NOTCH_REACH = 600

BUFFERS = ('sg13g2_buf_', 'sg13g2_inv_')
CLOCK_GATES = ('sg13g2_slgcp_', 'sg13g2_lgcp_')


# ----------------------------------------------------------------------------
# Netlist queries on the DEF
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, liberty):
        self.layout = layout
        self.liberty = liberty
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net in layout.nets.values():
            for inst, pin in net.pins:
                if inst == 'PIN':
                    continue
                self.net_of[(inst, pin)] = net.name
                if layout.direction(inst, pin) == 'OUTPUT':
                    self.driver[net.name] = (inst, pin)
                else:
                    self.loads.setdefault(net.name, []).append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def register_output(self, register):
        """Q net of the flop that keeps an RTL register's name"""
        found = [inst for inst in self.layout.components
                 if inst.startswith(register + '$') and (inst, 'Q') in self.net_of]
        if len(found) != 1:
            raise LayoutError(f'register {register}: {len(found)} flops found')
        return self.net_of[(found[0], 'Q')]

    def port_net(self, port):
        found = [net.name for net in self.layout.nets.values() if ('PIN', port) in net.pins]
        if len(found) != 1:
            raise LayoutError(f'port {port}: {len(found)} nets')
        return found[0]

    def is_combinational(self, inst):
        master = self.master(inst)
        cell = self.liberty.cells.get(master)
        return bool(cell) and master not in self.liberty.sequential and any(direction == 'output' and function
                                  for direction, function in cell.values())

    def function(self, net, inputs, depth=6):
        """Truth table of a net over the input nets, or None outside their cone"""
        size = 1 << len(inputs)
        mask = (1 << size) - 1
        tables = {}
        for index, name in enumerate(inputs):
            table = 0
            for row in range(size):
                if row >> index & 1:
                    table |= 1 << row
            tables[name] = table

        def evaluate(name, level):
            if name in tables:
                return tables[name]
            if level == 0 or name not in self.driver:
                return None
            inst, pin = self.driver[name]
            if not self.is_combinational(inst):
                return None
            cell = self.liberty.cells[self.master(inst)]
            values = {}
            for cell_pin, (direction, _) in cell.items():
                if direction != 'input':
                    continue
                if (inst, cell_pin) not in self.net_of:
                    return None
                value = evaluate(self.net_of[(inst, cell_pin)], level - 1)
                if value is None:
                    return None
                values[cell_pin] = value
            return Liberty.evaluate(cell[pin][1], values, mask)

        return evaluate(net, depth)

    def nets_with_function(self, inputs, wanted, depth=4):
        """Nets reached forward from the inputs whose function is the wanted one"""
        size = 1 << len(inputs)
        table = 0
        for row in range(size):
            bits = [row >> index & 1 for index in range(len(inputs))]
            if wanted(*bits):
                table |= 1 << row
        found = []
        frontier = list(inputs)
        seen = set(inputs)
        for _ in range(depth):
            following = []
            for name in frontier:
                for inst, _ in self.loads.get(name, []):
                    if not self.is_combinational(inst) or inst.startswith(SPARE_PREFIX):
                        continue
                    for pin in ('Y', 'X'):
                        out = self.net_of.get((inst, pin))
                        if out and out not in seen:
                            seen.add(out)
                            following.append(out)
            for name in following:
                if self.function(name, inputs) == table:
                    found.append(name)
            frontier = following
        return found

    def root_through_buffers(self, net):
        """First driver above a chain of buffers and inverters, with the inversion count"""
        inversions = 0
        while net in self.driver:
            inst, _ = self.driver[net]
            master = self.master(inst)
            if not master.startswith(BUFFERS):
                return inst, inversions
            if master.startswith('sg13g2_inv_'):
                inversions += 1
            net = self.net_of[(inst, 'A')]
        return None, inversions

    def tree_nets(self, net, allowed=BUFFERS):
        """Nets below a net through the given cell kinds, with their inversions"""
        result = {net: 0}
        frontier = [net]
        while frontier:
            following = []
            for name in frontier:
                for inst, pin in self.loads.get(name, []):
                    if pin != 'A' or not self.master(inst).startswith(allowed):
                        continue
                    for out_pin in ('X', 'Y'):
                        out = self.net_of.get((inst, out_pin))
                        if out and out not in result:
                            result[out] = result[name] + (1 if out_pin == 'Y' else 0)
                            following.append(out)
            frontier = following
        return result


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Gate patch
# ----------------------------------------------------------------------------

# Each spare of the group with its connections. A name in capitals is an
# existing net found by query below; eco_* nets are new. Pins left out stay
# on their tie net.
GATE_PATCH = [
    ('nand0', {'A': 'ACCESS_COMMIT', 'B': 'BUSY', 'Y': 'eco_refused_n'}),
    ('nand1', {'A': 'ACCESS_WRITE', 'B': 'WRITE_DATA_1', 'Y': 'eco_clear_write_n'}),
    ('nor0', {'A': 'eco_clear_write_n', 'B': 'INDEX_NOT_1_LOW', 'Y': 'eco_clear_low'}),
    ('mux', {'A1': 'eco_clear_low', 'S': 'INDEX_UPPER_ZERO', 'X': 'eco_clear'}),
    ('inv0', {'A': 'eco_refused_flag', 'Y': 'eco_refused_flag_n'}),
    ('oai', {'A1': 'eco_refused_flag_n', 'A2': 'eco_clear', 'B1': 'eco_refused_n',
             'Y': 'eco_refused_next'}),
    ('flop0', {'D': 'eco_refused_next', 'CLK': 'APB_CLOCK_LEAF', 'RESET_B': 'APB_RESET_LEAF',
               'SCE': 'SCAN_ENABLE', 'SCD': 'CHAIN_BEFORE', 'Q': 'eco_refused_flag'}),
    ('aoi', {'A1': 'STATUS_SELECT', 'A2': 'eco_refused_flag', 'B1': 'eco_read_data_4',
             'Y': 'eco_read_data_4_n'}),
    ('nor1', {'A': 'eco_read_data_4_n', 'B': 'READ_N', 'Y': 'READ_DATA_4_WIRING'}),
]

# Pins that stay on their tie net, with the level that the patch needs
STAYS_TIED = {('mux', 'A0'): 'low'}

FUNCTIONS = """\
  eco_refused_n       !(access_commit & busy)       refused commit, low active
  eco_clear_write_n   !(access_write & pwdata[1])
  eco_clear_low       access_write & pwdata[1] & index == x01 (low bits)
  eco_clear           eco_clear_low & index[3:2] == 0
  eco_refused_next    refused | flag & !clear         set wins over clear
  eco_read_data_4_n   !(index == STATUS & flag | old read data 4)
  READ_DATA_4_WIRING  access_read & !eco_read_data_4_n, on the old wiring,
                      which is old read data 4 | access_read & index == STATUS & flag,
                      since the old read data is low whenever access_read is
"""


def find_taps(netlist, layout, anchor):
    """Existing nets of the patch, each found by its function or its register"""
    taps = {}
    near = lambda names: min(names, key=lambda name: min(
        distance(layout.pin_centre(*pin), anchor)
        for pin in netlist.loads.get(name, []) + ([netlist.driver[name]] if name in netlist.driver else [])))

    index = [netlist.register_output(f'u_apb_regs.access_index[{bit}]') for bit in range(4)]
    taps['ACCESS_COMMIT'] = netlist.register_output('u_apb_regs.access_commit')
    taps['ACCESS_WRITE'] = netlist.register_output('u_apb_regs.access_write')
    access_read = netlist.register_output('u_apb_regs.access_read')

    # The refused-commit term of apb_pslverr: the busy input of its driver
    pslverr_buffer = netlist.driver[netlist.port_net('apb_pslverr')][0]
    pslverr_driver = netlist.driver[netlist.net_of[(pslverr_buffer, 'A')]][0]
    request = netlist.register_output('u_apb_regs.settings_req')
    acknowledge = netlist.register_output('u_apb_regs.u_ack_sync.second_stage')
    busy = netlist.nets_with_function([request, acknowledge], lambda a, b: a | b)
    busy = [name for name in busy if any(inst == pslverr_driver for inst, _ in netlist.loads[name])]
    if len(busy) != 1:
        raise LayoutError(f'busy input of {pslverr_driver}: {len(busy)} nets')
    taps['BUSY'] = busy[0]
    if not any(inst == pslverr_driver for inst, _ in netlist.loads[taps['ACCESS_COMMIT']]):
        raise LayoutError(f'{pslverr_driver} does not read access_commit')

    candidates = {
        'WRITE_DATA_1': ([netlist.port_net('apb_pwdata[1]')], lambda d: d),
        'INDEX_NOT_1_LOW': (index[0:2], lambda i0, i1: 1 - (i0 & (1 - i1))),
        'INDEX_UPPER_ZERO': (index[2:4], lambda i2, i3: (1 - i2) & (1 - i3)),
        'STATUS_SELECT': (index, lambda i0, i1, i2, i3: int((i0, i1, i2, i3) == (0, 1, 0, 0))),
        'READ_N': ([access_read], lambda r: 1 - r),
    }
    for name, (inputs, wanted) in candidates.items():
        found = [net for net in netlist.nets_with_function(inputs, wanted)
                 if len(netlist.loads.get(net, [])) < FANOUT_LIMIT]
        if not found:
            raise LayoutError(f'no net of function {name} with a free load')
        taps[name] = near(found)

    # Read data 4: the cell ahead of the port buffer
    port_buffer = netlist.driver[netlist.port_net('apb_prdata[4]')][0]
    taps['READ_DATA_4_WIRING'] = netlist.net_of[(port_buffer, 'A')]
    taps['READ_DATA_4_DRIVER'] = netlist.driver[taps['READ_DATA_4_WIRING']]

    # Scan enable buffers with room for one more load
    scan_nets = netlist.tree_nets(netlist.port_net('scan_en'))
    scan_nets = [net for net, inversions in scan_nets.items()
                 if inversions % 2 == 0 and 0 < len(netlist.loads.get(net, [])) < FANOUT_LIMIT
                 and any(pin == 'SCE' for _, pin in netlist.loads[net])]
    if not scan_nets:
        raise LayoutError('no scan enable net with a free load')
    taps['SCAN_ENABLE'] = near(scan_nets)
    return taps


def ungated_apb_leaf(netlist, net):
    """The leaf net reaches apb_clk through buffers and inverters alone"""
    while True:
        if net == netlist.port_net('apb_clk'):
            return True
        if net not in netlist.driver:
            return False
        inst, _ = netlist.driver[net]
        if not netlist.master(inst).startswith(BUFFERS):
            return False
        net = netlist.net_of[(inst, 'A')]


def find_chain_and_clock(netlist, layout, taps, anchor):
    """Chain neighbours, clock leaf and reset leaf of the flag"""
    choices = []
    for inst, (master, *_rest) in layout.components.items():
        if not inst.startswith('u_apb_regs.') or (inst, 'SCD') not in netlist.net_of:
            continue
        clock = netlist.net_of.get((inst, 'CLK'))
        if not clock or not ungated_apb_leaf(netlist, clock):
            continue
        if len(netlist.loads[clock]) >= FANOUT_LIMIT:
            continue
        before = netlist.net_of[(inst, 'SCD')]
        driver = netlist.driver.get(before)
        if not driver or driver[1] != 'Q' or netlist.net_of.get((driver[0], 'CLK')) != clock:
            continue
        choices.append((distance(layout.pin_centre(inst, 'SCD'), anchor), inst, before, clock))
    if not choices:
        raise LayoutError('no apb_clk chain link on an ungated leaf with a free load')
    _, after, before, clock = min(choices)
    taps['CHAIN_AFTER'] = after
    taps['CHAIN_BEFORE'] = before
    taps['APB_CLOCK_LEAF'] = clock

    # Reset leaves of the same tree as the chain neighbour's, with room
    reset = netlist.net_of[(after, 'RESET_B')]
    root, inversions = netlist.root_through_buffers(reset)
    if root is None:
        raise LayoutError(f'reset net {reset} has no root')
    root_net = next(net for (inst, pin), net in netlist.net_of.items()
                    if inst == root and pin in ('X', 'Y', 'Q'))
    leaves = [net for net, count in netlist.tree_nets(root_net).items()
              if count % 2 == inversions % 2 and 0 < len(netlist.loads.get(net, [])) < FANOUT_LIMIT
              and any(pin == 'RESET_B' for _, pin in netlist.loads[net])]
    if not leaves:
        raise LayoutError(f'no reset leaf below {root} with a free load')
    taps['APB_RESET_LEAF'] = min(leaves, key=lambda net: min(
        distance(layout.pin_centre(*pin), anchor) for pin in netlist.loads[net]))
    taps['RESET_ROOT'] = root


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def choose_group(layout, netlist, centre):
    groups = {}
    for inst in layout.components:
        if inst.startswith(SPARE_PREFIX):
            group = inst[:len(SPARE_PREFIX) + 2]
            groups.setdefault(group, []).append(inst)
    roles = {role for role, _ in GATE_PATCH}
    best = None
    for group, members in sorted(groups.items()):
        have = {inst[len(group) + 1:] for inst in members}
        if not roles <= have:
            continue
        at = layout.pin_centre(f'{group}_flop0', 'D')
        if best is None or distance(at, centre) < best[0]:
            best = (distance(at, centre), group)
    if best is None:
        raise LayoutError('no complete spare group')
    return best[1]


def remove_pin(layout, net, pin):
    """Take a pin off a net with the wiring that leads only to it"""
    net.pins.remove(pin)
    net.changed = True
    shapes = layout.pin_shapes(*pin)
    elements = [(element, layout.element_shapes(element)) for element in net.routes]
    removed = set()
    for index, (_, element_shapes) in enumerate(elements):
        if any(layer == pin_layer and overlaps(rect, pin_rect)
               for layer, rect in element_shapes for pin_layer, pin_rect in shapes):
            removed.add(index)

    # The dead end that led to the pin goes too, element by element, up to
    # the first branch, pin or frozen layer
    pin_shapes = [shape for other in net.pins if other[0] != 'PIN'
                  for shape in layout.pin_shapes(*other)]

    def touching(first, second):
        return any(layer == other_layer and overlaps(rect, other_rect)
                   for layer, rect in first for other_layer, other_rect in second)

    frontier = set(removed)
    while frontier:
        following = set()
        for gone in frontier:
            for index, (_, element_shapes) in enumerate(elements):
                if index in removed or not touching(element_shapes, elements[gone][1]):
                    continue
                if any(layer not in ROUTE_LAYERS for layer, _ in element_shapes):
                    continue
                if touching(element_shapes, pin_shapes):
                    continue
                # An element on a frozen via keeps its landing, for min area
                if any(touching(element_shapes, elements[other][1]) and
                       any(layer not in ROUTE_LAYERS for layer, _ in elements[other][1])
                       for other in range(len(elements)) if other != index and other not in removed):
                    continue
                neighbours = [other for other in range(len(elements))
                              if other != index and other not in removed
                              and touching(element_shapes, elements[other][1])]
                if len(neighbours) <= 1:
                    removed.add(index)
                    following.add(index)
        frontier = following

    # A net left with its driver alone keeps no wiring
    left = [other for other in net.pins if other[0] != 'PIN']
    if len(left) == 1 and layout.direction(*left[0]) == 'OUTPUT':
        removed |= set(index for index, (_, element_shapes) in enumerate(elements)
                       if all(layer in ROUTE_LAYERS for layer, _ in element_shapes))

    for index in removed:
        for layer, _ in elements[index][1]:
            if layer not in ROUTE_LAYERS:
                raise LayoutError(f'{net.name}: wiring at {pin[0]}/{pin[1]} reaches {layer}')
    net.routes = [element for index, (element, _) in enumerate(elements) if index not in removed]
    return [elements[index][0] for index in sorted(removed)]


def add_pin(layout, name, pin):
    layout.added_pins.add(pin)
    if name not in layout.nets:
        header = f'- {escape(name)} + USE SIGNAL'
        layout.nets[name] = Net(name, header, [], '')
        layout.net_order.append(name)
    net = layout.nets[name]
    net.pins.append(pin)
    net.changed = True


def run_patch(options):
    lef = Lef()
    for path in options.lef:
        lef.read(path)
    liberty = Liberty(options.liberty)
    layout = Def(options.base, lef)
    layout.added_pins = set()
    netlist = Netlist(layout, liberty)

    # Group nearest the registers that the patch reads
    registers = [inst for inst in layout.components if inst.startswith('u_apb_regs.access_')]
    centre = (sum(layout.components[inst][1] for inst in registers) / len(registers),
              sum(layout.components[inst][2] for inst in registers) / len(registers))
    group = choose_group(layout, netlist, centre)
    anchor = layout.pin_centre(f'{group}_flop0', 'D')
    taps = find_taps(netlist, layout, anchor)
    find_chain_and_clock(netlist, layout, taps, anchor)

    report = [f'group {group}', f'anchor {anchor[0] / 1000:.1f} {anchor[1] / 1000:.1f} um']
    for name in sorted(taps):
        value = taps[name]
        loads = len(netlist.loads.get(value, [])) if isinstance(value, str) else ''
        report.append(f'tap {name:20s} {value} {loads}')

    # Tie levels of the pins that stay tied
    for (role, pin), level in STAYS_TIED.items():
        tie = netlist.net_of[(f'{group}_{role}', pin)]
        driver = netlist.master(netlist.driver[tie][0])
        if not driver.startswith('sg13g2_tie' + ('lo' if level == 'low' else 'hi')):
            raise LayoutError(f'{group}_{role}/{pin} is on {tie}, not tied {level}')

    # Old read data 4 driver leaves its wiring, which the OR term now drives
    read_wiring = layout.nets[taps['READ_DATA_4_WIRING']]
    old_driver = taps['READ_DATA_4_DRIVER']
    removed = {}
    removed[old_driver] = remove_pin(layout, read_wiring, old_driver)
    add_pin(layout, 'eco_read_data_4', old_driver)

    # Chain link broken after the flag's place in it
    after = (taps['CHAIN_AFTER'], 'SCD')
    removed[after] = remove_pin(layout, layout.nets[taps['CHAIN_BEFORE']], after)
    add_pin(layout, 'eco_refused_flag', after)

    # Spares: used inputs off their ties, then every pin onto its net
    used = []
    for role, pins in GATE_PATCH:
        inst = f'{group}_{role}'
        for pin, target in pins.items():
            net_name = taps[target] if target.isupper() else target
            current = netlist.net_of.get((inst, pin))
            if current is not None:
                tie_driver = netlist.driver.get(current)
                if tie_driver is None or not netlist.master(tie_driver[0]).startswith('sg13g2_tie'):
                    raise LayoutError(f'{inst}/{pin} is on {current}, not on a tie net')
                removed[(inst, pin)] = remove_pin(layout, layout.nets[current], (inst, pin))
            add_pin(layout, net_name, (inst, pin))
        tied = [pin for (stay_role, pin) in STAYS_TIED if stay_role == role]
        note = f' tied={",".join(tied)}' if tied else ''
        used.append(f'{inst} {netlist.master(inst)} {role}{note}')

    # The group's tie nets run over the freed pins, so their remaining
    # wiring, all of it on the branch layers inside the group, is routed again
    rerouted = []
    for name in sorted({netlist.net_of[(f'{group}_{role}', pin)] for role, pins in GATE_PATCH
                        for pin in pins if (f'{group}_{role}', pin) in netlist.net_of}):
        net = layout.nets[name]
        driver = netlist.driver.get(name)
        if not driver or not netlist.master(driver[0]).startswith('sg13g2_tie'):
            continue
        for element in net.routes:
            for layer, rect in layout.element_shapes(element):
                if layer not in ROUTE_LAYERS:
                    raise LayoutError(f'tie net {name} reaches {layer}')
        report.append(f'tie net {name}: {len(net.routes)} elements routed again, '
                      f'{len(net.pins) - 1} loads left')
        net.routes = []
        net.changed = True
        rerouted.append(name)

    # Revision 0x02: bit 0 reads its tie-low cell, bit 1 its tie-high cell
    revision = {}
    for bit, (old, new) in ((0, ('u_high', 'u_low')), (1, ('u_low', 'u_high'))):
        old_cell = f'u_apb_regs.u_revision.g_bit[{bit}].{old}'
        new_cell = f'u_apb_regs.u_revision.g_bit[{bit}].{new}'
        old_net = netlist.net_of[(old_cell, 'L_HI' if old == 'u_high' else 'L_LO')]
        new_net = netlist.net_of[(new_cell, 'L_HI' if new == 'u_high' else 'L_LO')]
        readers = netlist.loads.get(old_net, [])
        if len(readers) != 1 or netlist.loads.get(new_net):
            raise LayoutError(f'revision bit {bit}: {len(readers)} readers of {old_net}, '
                              f'{len(netlist.loads.get(new_net, []))} of {new_net}')
        removed[readers[0]] = remove_pin(layout, layout.nets[old_net], readers[0])
        add_pin(layout, new_net, readers[0])
        revision[bit] = (readers[0], old_net, new_net)
        report.append(f'revision bit {bit}: {readers[0][0]}/{readers[0][1]} from {old_net} to {new_net}')

    # Wiring removed at the freed pins, and the nets that keep the rest
    for pin, elements in removed.items():
        report.append(f'freed {pin[0]}/{pin[1]}: {len(elements)} elements removed')
    added = layout.added_pins
    for net in layout.nets.values():
        if net.changed and net.routes:
            kept = Net(net.name, net.header, net.routes, net.tail)
            kept.pins = [pin for pin in net.pins if pin not in added]
            open_pins = layout.open_pins(kept)
            if open_pins:
                raise LayoutError(f'{net.name} is open after the cut at {open_pins}')

    # Connections to route: new nets whole, existing nets from one of their pins
    connections = {}
    for net in layout.nets.values():
        if not net.changed:
            continue
        new_pins = [pin for pin in net.pins if pin in added]
        if net.name in rerouted:
            if len(net.pins) < 2:
                continue
            connections[net.name] = {'pins': list(net.pins), 'origin': None}
            continue
        if not new_pins:
            continue
        if net.name.startswith('eco_') or not net.routes:
            connections[net.name] = {'pins': list(net.pins), 'origin': None}
            continue
        centre_new = (sum(layout.pin_centre(*pin)[0] for pin in new_pins) / len(new_pins),
                      sum(layout.pin_centre(*pin)[1] for pin in new_pins) / len(new_pins))
        old_pins = [pin for pin in net.pins if pin not in new_pins]
        if not old_pins:
            raise LayoutError(f'{net.name}: wiring but no old pin')
        origin = min(old_pins, key=lambda pin: distance(layout.pin_centre(*pin), centre_new))
        connections[net.name] = {'pins': [origin] + new_pins, 'origin': origin}

    os.makedirs(options.out, exist_ok=True)
    layout.write(os.path.join(options.out, 'patched.def'))

    with open(os.path.join(options.out, 'used_spares.txt'), 'w') as handle:
        handle.write('# Spares used by the release 1.3.1 change, written by eco/metal_eco.py\n')
        handle.write('\n'.join(used) + '\n')
    with open(os.path.join(options.out, 'connections.txt'), 'w') as handle:
        for name, entry in sorted(connections.items()):
            origin = entry['origin']
            pins = ' '.join(f'{inst}/{pin}' for inst, pin in entry['pins'])
            handle.write(f'{name} origin={origin[0] + "/" + origin[1] if origin else "none"} {pins}\n')
    with open(os.path.join(options.out, 'patch.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n\nFunctions\n' + FUNCTIONS)
        counts = {}
        for role, _ in GATE_PATCH:
            master = netlist.master(f'{group}_{role}')
            counts[master] = counts.get(master, 0) + 1
        handle.write('\nCells used of the group\n')
        for master, count in sorted(counts.items()):
            have = sum(1 for inst in layout.components
                       if inst.startswith(group + '_') and layout.components[inst][0] == master)
            handle.write(f'  {master:24s} {count} of {have}\n')
    print('\n'.join(report))


# ----------------------------------------------------------------------------
# Branches, one connection at a time
# ----------------------------------------------------------------------------

def window_of(layout, pins):
    points = [layout.pin_centre(*pin) for pin in pins]
    return (min(x for x, _ in points) - WINDOW_MARGIN, min(y for _, y in points) - WINDOW_MARGIN,
            max(x for x, _ in points) + WINDOW_MARGIN, max(y for _, y in points) + WINDOW_MARGIN)


def write_scratch(layout, name, entry, routed, path):
    """The connection as the only net; every other shape in its window is a blockage"""
    window = window_of(layout, entry['pins'])
    origin = layout.pin_shapes(*entry['origin']) if entry['origin'] else []
    blockages = []
    for net in layout.nets.values():
        elements = net.routes + routed.get(net.name, [])
        for element in elements:
            shapes = layout.element_shapes(element)
            if not any(overlaps(rect, window) for _, rect in shapes):
                continue
            # The connection's own wiring at its origin pin stays free, so that
            # the branch can start there
            if net.name == name and any(overlaps(rect, pin_rect, ORIGIN_MARGIN)
                                        for _, rect in shapes for _, pin_rect in origin):
                continue
            for layer, rect in shapes:
                if layer in ROUTE_LAYERS:
                    blockages.append((layer, rect))

    with open(path, 'w') as handle:
        for section, lines in layout.sections:
            if section in ('NETS', 'FILLS', 'PINS'):
                continue
            if section == 'BLOCKAGES':
                handle.write(f'BLOCKAGES {len(lines) - 2 + len(blockages)} ;\n')
                handle.writelines(lines[1:-1])
                for layer, rect in blockages:
                    handle.write(f'    - LAYER {layer} RECT ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} ) ;\n')
                handle.write('END BLOCKAGES\n')
                continue
            if section is None and lines and lines[-1].startswith('END DESIGN'):
                pins = ' '.join(f'( {escape(inst)} {escape(pin)} )' for inst, pin in entry['pins'])
                handle.write(f'NETS 1 ;\n    - {escape(name)} {pins} + USE SIGNAL ;\nEND NETS\n')
            handle.writelines(lines)
    return window, len(blockages)


def conflicts(layout, name, elements, routed, spacing):
    """New shapes that touch or crowd another net's wiring"""
    found = []
    new_shapes = [shape for element in elements for shape in layout.element_shapes(element)]
    box = (min(rect[0] for _, rect in new_shapes), min(rect[1] for _, rect in new_shapes),
           max(rect[2] for _, rect in new_shapes), max(rect[3] for _, rect in new_shapes))
    for net in layout.nets.values():
        if net.name == name:
            continue
        for element in net.routes + routed.get(net.name, []):
            for layer, rect in layout.element_shapes(element):
                if layer not in ROUTE_LAYERS or not overlaps(rect, box, spacing):
                    continue
                for new_layer, new_rect in new_shapes:
                    if new_layer == layer and overlaps(rect, new_rect, spacing - 1):
                        found.append((net.name, layer, rect))
    return found


def element_points(element):
    """Layer and points of a wire or via element"""
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    points = []
    at = 1
    while at < len(tokens):
        if tokens[at] == '(':
            end = tokens.index(')', at)
            values = tokens[at + 1:end]
            x = points[-1][0] if values[0] == '*' else int(values[0])
            y = points[-1][1] if values[1] == '*' else int(values[1])
            points.append((x, y))
            at = end + 1
        else:
            at += 1
    return tokens[0], points


def trim_branch(layout, net, branch, new_pins, origin=None):
    """The branch up to where it first meets the net's wiring, joined there at a point"""
    old = [(element, layout.element_shapes(element)) for element in net.routes]
    new = [(element, layout.element_shapes(element)) for element in branch]
    pin_shapes = [layout.pin_shapes(*pin) for pin in new_pins]

    def touch(first, second):
        return any(layer == other_layer and overlaps(rect, other_rect)
                   for layer, rect in first for other_layer, other_rect in second)

    def join_at(index, routes):
        """A point of the element that the old wiring shares, or an old wire to split there"""
        layer, points = element_points(new[index][0])
        layers = {layer} | {via_layer for via_layer, _ in new[index][1]}
        for point in points:
            for position, element in enumerate(routes):
                old_layer, old_points = element_points(element)
                if old_layer not in layers:
                    continue
                if point in old_points:
                    return None
                if len(old_points) == 2 and element.split()[-1] not in layout.lef.vias \
                        and 'RECT' not in element:
                    (x1, y1), (x2, y2) = old_points
                    if (x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2)) or \
                            (y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2)):
                        return (position, [f'{old_layer} ( {x1} {y1} ) ( {point[0]} {point[1]} )',
                                           f'{old_layer} ( {point[0]} {point[1]} ) ( {x2} {y2} )'])
        return False

    # From the new pins along the branch, stopping where it meets the old
    # wiring at a shared point
    kept = set(index for index, (_, shapes) in enumerate(new)
               if any(touch(shapes, pin) for pin in pin_shapes))
    frontier = list(kept)
    contacts = {}
    while frontier:
        index = frontier.pop()
        if any(touch(new[index][1], shapes) for _, shapes in old):
            join = join_at(index, net.routes)
            if join is not False:
                contacts[index] = join
                continue
        for other, (_, shapes) in enumerate(new):
            if other not in kept and touch(new[index][1], shapes):
                kept.add(other)
                frontier.append(other)

    routes = list(net.routes)
    for index in contacts:
        join = join_at(index, routes)
        if join:
            position, pieces = join
            routes[position:position + 1] = pieces

    # A new via beside an old one on the same wire leaves a notch between
    # their landings, which a patch over both closes
    patches = []
    for index in contacts:
        element = new[index][0]
        if element.split()[-1] not in layout.lef.vias:
            continue
        point = element_points(element)[1][0]
        for old_element, old_shapes in old:
            if old_element.split()[-1] not in layout.lef.vias:
                continue
            old_point = element_points(old_element)[1][0]
            if old_point == point or (old_point[0] != point[0] and old_point[1] != point[1]):
                continue
            for layer, rect in new[index][1]:
                for old_layer, old_rect in old_shapes:
                    if layer == old_layer and layer.startswith('Metal') and \
                            overlaps(rect, old_rect, NOTCH_REACH) and not overlaps(rect, old_rect):
                        box = (min(rect[0], old_rect[0]), min(rect[1], old_rect[1]),
                               max(rect[2], old_rect[2]), max(rect[3], old_rect[3]))
                        patches.append(f'{layer} ( {point[0]} {point[1]} ) RECT ( {box[0] - point[0]} '
                                       f'{box[1] - point[1]} {box[2] - point[0]} {box[3] - point[1]} )')
    net.routes = routes
    branch = [new[index][0] for index in sorted(kept)] + patches
    if origin is None:
        return branch

    # A branch that lands on the origin pin beside the old via would put a
    # second cut on the pin. Its via becomes a Metal2 jog to the old via.
    origin_shapes = layout.pin_shapes(*origin)
    old_vias = [element_points(element)[1][0] for element in routes
                if element.split()[0] == 'Metal1' and element.split()[-1] in layout.lef.vias
                and touch(layout.element_shapes(element), origin_shapes)]
    if not old_vias:
        return branch
    landing = [element for element in branch if touch(layout.element_shapes(element), origin_shapes)]
    landing += [element for element in branch if element not in landing
                and element.split()[0] == 'Metal1' and element.split()[-1] in layout.lef.vias
                and any(other.split()[0] == 'Metal1' and
                        touch(layout.element_shapes(element), layout.element_shapes(other))
                        for other in landing)]
    joined = []
    for element in branch:
        if element not in landing:
            joined.append(element)
            continue
        if element.split()[0] == 'Metal1' and element.split()[-1] in layout.lef.vias:
            x, y = element_points(element)[1][0]
            target = min(old_vias, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
            if (x, y) == target:
                continue
            if x == target[0] or y == target[1]:
                joined.append(f'Metal2 ( {x} {y} ) ( {target[0]} {target[1]} )')
            else:
                joined.append(f'Metal2 ( {x} {y} ) ( {target[0]} {y} )')
                joined.append(f'Metal2 ( {target[0]} {y} ) ( {target[0]} {target[1]} )')
            continue
        if element.split()[0] == 'Metal1':
            continue
        joined.append(element)
    return joined


def run_route(options):
    lef = Lef()
    for path in options.lef:
        lef.read(path)
    layout = Def(options.patched, lef)
    connections = {}
    with open(options.connections) as handle:
        for line in handle:
            name, origin, *pins = line.split()
            origin = origin[len('origin='):]
            connections[name] = {
                'origin': None if origin == 'none' else tuple(origin.rsplit('/', 1)),
                'pins': [tuple(pin.rsplit('/', 1)) for pin in pins]}

    routed = {}
    scratch = os.path.join(options.work, 'scratch.def')
    result = os.path.join(options.work, 'scratch_routed.def')
    log = open(os.path.join(options.work, 'route.log'), 'w')
    # The group's own nets first, so that the taps route round them
    order = sorted(connections, key=lambda name: (0 if name.startswith(SPARE_PREFIX) else
                                                  1 if name.startswith('eco_') else 2, name))
    for name in order:
        window, blocked = write_scratch(layout, name, connections[name], routed, scratch)
        environment = dict(os.environ, ECO_SCRATCH_DEF=scratch, ECO_SCRATCH_ROUTED=result,
                           ECO_WORK_DIR=options.work)
        if os.path.exists(result):
            os.remove(result)
        status = subprocess.run(options.router, shell=True, env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
        report = os.path.join(options.work, 'branches_drc.rpt')
        if status != 0 or not os.path.exists(result):
            raise LayoutError(f'{name}: the router failed, see {options.work}/route.log')
        with open(report) as handle:
            if 'violation type' in handle.read():
                raise LayoutError(f'{name}: the branch leaves routing violations in {report}')
        net = read_nets(result, lef).get(name)
        if net is None or not net.routes:
            raise LayoutError(f'{name}: not routed')
        for element in net.routes:
            for layer, rect in layout.element_shapes(element):
                if layer not in ROUTE_LAYERS:
                    raise LayoutError(f'{name}: new wiring on {layer}')
                if not (window[0] <= rect[0] and rect[2] <= window[2] and
                        window[1] <= rect[1] and rect[3] <= window[3]):
                    raise LayoutError(f'{name}: new wiring outside its window at {rect}')
        crowded = conflicts(layout, name, net.routes, routed, options.spacing)
        if crowded:
            raise LayoutError(f'{name}: new wiring touches or crowds {crowded[:3]}')
        routed[name] = net.routes
        print(f'route: {name}, {len(net.routes)} elements, {blocked} shapes held')

    # Branches spliced into their nets
    with open(os.path.join(options.work, 'branches.txt'), 'w') as handle:
        for name, elements in sorted(routed.items()):
            handle.write(f'{name}\n' + ''.join(f'  {element}\n' for element in elements))
    new_shapes = []
    for name, elements in routed.items():
        net = layout.nets[name]
        if connections[name]['origin'] and net.routes:
            new_pins = [pin for pin in connections[name]['pins'] if pin != connections[name]['origin']]
            trimmed = trim_branch(layout, net, elements, new_pins, connections[name]['origin'])
            crowded = conflicts(layout, name, trimmed, {}, options.spacing)
            if crowded:
                raise LayoutError(f'{name}: trimmed branch touches or crowds {crowded[:3]}')
            print(f'route: {name}, branch trimmed from {len(elements)} to {len(trimmed)} elements')
            with open(os.path.join(options.work, 'branches.txt'), 'a') as handle:
                handle.write(f'{name} trimmed\n' + ''.join(f'  {element}\n' for element in trimmed))
            elements = trimmed
        net.routes = net.routes + elements
        net.changed = True
        new_shapes += [shape for element in elements for shape in layout.element_shapes(element)]
    for net in layout.nets.values():
        if net.changed:
            open_pins = layout.open_pins(net)
            if open_pins:
                raise LayoutError(f'{net.name}: pins not joined after the splice: {open_pins}')
    layout.write(options.out)
    print(f'route: {sum(len(elements) for elements in routed.values())} elements on '
          f'{len(routed)} nets, {len(new_shapes)} shapes')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    patch = commands.add_parser('patch')
    patch.add_argument('--base', required=True)
    patch.add_argument('--lef', action='append', required=True)
    patch.add_argument('--liberty', required=True)
    patch.add_argument('--out', required=True)
    route = commands.add_parser('route')
    route.add_argument('--patched', required=True)
    route.add_argument('--connections', required=True)
    route.add_argument('--lef', action='append', required=True)
    route.add_argument('--router', required=True)
    route.add_argument('--work', required=True)
    route.add_argument('--spacing', type=int, default=180)
    route.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        if options.command == 'patch':
            run_patch(options)
        else:
            run_route(options)
    except LayoutError as error:
        fail(str(error))


if __name__ == '__main__':
    main()
