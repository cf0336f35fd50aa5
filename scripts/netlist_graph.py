"""Netlist graph for the structural checks"""

import json
import re


class CellLibrary:
    """Pin roles of the cells in Liberty files"""

    def __init__(self, paths):
        self.sequential = set()
        self.clock_gates = set()
        self.memories = set()
        self.clock_pins = {}
        self.async_pins = {}
        for path in paths:
            with open(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body):
                self.sequential.add(name)
            if re.search(r'clock_gating_integrated_cell', body):
                self.clock_gates.add(name)
            if re.search(r'\bmemory\s*\(', body):
                self.memories.add(name)
            pins = re.split(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)', body)
            self.clock_pins[name] = {
                pins[i] for i in range(1, len(pins) - 1, 2)
                if re.search(r'\bclock\s*:\s*true', pins[i + 1])
            }
            controls = set()
            for expression in re.findall(r'\b(?:clear|preset)\s*:\s*"([^"]*)"', body):
                controls.update(re.findall(r'[A-Za-z_]\w*', expression))
            self.async_pins[name] = controls


class Module:
    """One module of a JSON netlist, with its drivers and loads by net bit"""

    def __init__(self, netlist, name, library):
        self.name = name
        self.library = library
        module = netlist['modules'][name]
        self.cells = module['cells']
        self.ports = module['ports']
        self.driver = {}
        self.loads = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == 'output':
                        self.driver[bit] = (cell_name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin))

    def port_bits(self, name):
        return self.ports[name]['bits']

    def kind(self, cell_name):
        cell_type = self.cells[cell_name]['type']
        if cell_type in self.library.memories:
            return 'block'
        if cell_type in self.library.clock_gates:
            return 'gate'
        if cell_type in self.library.sequential:
            return 'flop'
        if cell_type in self.library.clock_pins:
            return 'logic'
        return 'block'

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [pin for pin, direction in cell['port_directions'].items() if direction == 'input']

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for pin, direction in cell['port_directions'].items() if direction == 'output'
                for bit in cell['connections'][pin] if not isinstance(bit, str)]

    def is_clock_pin(self, cell_name, pin):
        return pin in self.library.clock_pins.get(self.cells[cell_name]['type'], ())

    def is_async_pin(self, cell_name, pin):
        return pin in self.library.async_pins.get(self.cells[cell_name]['type'], ())

    def pin_bit(self, cell_name, pin):
        bits = self.cells[cell_name]['connections'].get(pin, [])
        return bits[0] if len(bits) == 1 and not isinstance(bits[0], str) else None


def load(path, library_paths):
    with open(path) as handle:
        netlist = json.load(handle)
    return netlist, CellLibrary(library_paths)
