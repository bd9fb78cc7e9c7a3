#!/usr/bin/env python3
# ============================================================================
# liberty_models.py : zero-delay cell models from Liberty groups
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.|\\\n)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def tokenize(text):
    for match in TOKEN.finditer(text.replace('\\\n', ' ')):
        token = match.group(0)
        if token.isspace() or token.startswith('/*'):
            continue
        yield token


def unquote(token):
    if token.startswith('"') and token.endswith('"'):
        return token[1:-1]
    return token


def parse_group(tokens, position, kind):
    args = []
    position += 1
    while tokens[position] != ')':
        if tokens[position] != ',':
            args.append(unquote(tokens[position]))
        position += 1
    position += 1
    group = Group(kind, args)
    if tokens[position] == ';':
        return group, position + 1
    position += 1

    while tokens[position] != '}':
        name = tokens[position]
        if tokens[position + 1] == ':':
            value = []
            position += 2
            while tokens[position] != ';' and tokens[position + 1] not in (':', '('):
                value.append(unquote(tokens[position]))
                position += 1
            if tokens[position] == ';':
                position += 1
            group.attrs[name] = ' '.join(value)
        elif tokens[position + 1] == '(':
            child, position = parse_group(tokens, position + 1, name)
            group.groups.append(child)
        else:
            position += 1
    return group, position + 1


def read_cells(path, wanted):
    with open(path) as handle:
        text = handle.read()
    cells = {}

    # Only the wanted cell groups are parsed, which keeps this fast
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
        tokens = list(tokenize(text[match.start():end + 1]))
        cell, _ = parse_group(tokens, 1, 'cell')
        cells[name] = cell
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()^*&+|])")


class FunctionParser:
    # Inversion binds first, then XOR, then AND, then OR, and two operands
    # side by side are an AND.

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                raise ValueError(f'cannot read function "{text}"')
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f'trailing "{self.peek()}" in function')
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ('+', '|'):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ('*', '&'):
                self.take()
            elif token is None or token in ('+', '|', ')', '^', "'"):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == '^':
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else '(' + ' ^ '.join(operands) + ')'

    def parse_unary(self):
        if self.peek() == '!':
            self.take()
            return '(!' + self.parse_unary() + ')'
        operand = self.parse_primary()
        while self.peek() == "'":
            self.take()
            operand = '(!' + operand + ')'
        return operand

    def parse_primary(self):
        token = self.take()
        if token == '(':
            inner = self.parse_or()
            if self.take() != ')':
                raise ValueError('unbalanced parenthesis in function')
            return inner
        if token in ('0', '1'):
            return "1'b" + token
        if token is None or not re.match(r'[A-Za-z_]', token):
            raise ValueError(f'unexpected "{token}" in function')
        return token


def verilog(function):
    return FunctionParser(function).parse()


def edge(function):
    # An async control or a clock must be one pin, true or inverted
    text = function.replace(' ', '')
    match = re.fullmatch(r"!?(\w+)'?", text)
    if not match:
        raise ValueError(f'"{function}" is not a single pin')
    inverted = text.startswith('!') != text.endswith("'")
    return ('negedge ' if inverted else 'posedge ') + match.group(1)


# ----------------------------------------------------------------------------
# Module writer
# ----------------------------------------------------------------------------

def write_statetable(table, lines):
    inputs = table.args[0].split()
    nodes = table.args[1].split()
    rows = [row.strip() for row in table.attr('table').split(',') if row.strip()]
    first = True
    for row in rows:
        fields = [field.split() for field in row.split(':')]
        terms = []
        for name, value in zip(inputs, fields[0]):
            if value in ('L', 'H'):
                terms.append(name if value == 'H' else f'!{name}')
        updates = []
        for name, value in zip(nodes, fields[2]):
            if value in ('L', 'H'):
                updates.append(f"{name} = 1'b{1 if value == 'H' else 0};")
        if not updates:
            continue
        condition = ' && '.join(terms) if terms else "1'b1"
        keyword = 'if' if first else 'else if'
        lines.append(f'        {keyword} ({condition}) begin')
        lines.extend(f'            {update}' for update in updates)
        lines.append('        end')
        first = False


def write_cell(cell):
    name = cell.args[0]
    ports = []
    internal = []
    outputs = []
    for pin in cell.children('pin'):
        pin_name = pin.args[0]
        direction = pin.attr('direction')
        if direction == 'internal':
            internal.append(pin_name)
        elif direction in ('input', 'output', 'inout'):
            ports.append(f'    {direction} logic {pin_name}')
        if direction == 'output':
            function = pin.attr('function') or pin.attr('state_function')
            if function:
                outputs.append((pin_name, function))

    lines = [f'module {name} (', ',\n'.join(ports), ');', '']

    for ff in cell.children('ff'):
        state, inverse = ff.args
        lines.append(f'    logic {state};')
        lines.append(f'    logic {inverse};')
        events = [edge(ff.attr('clocked_on'))]
        body = []
        for control, value in (('clear', 0), ('preset', 1)):
            function = ff.attr(control)
            if function:
                events.append(edge(function))
                keyword = 'if' if len(body) == 0 else 'else if'
                body.append(f"        {keyword} ({verilog(function)}) {state} <= 1'b{value};")
        next_state = f'{state} <= {verilog(ff.attr("next_state"))};'
        body.append(f'        else {next_state}' if body else f'        {next_state}')
        lines.append('')
        lines.append(f'    always_ff @({" or ".join(events)}) begin')
        lines.extend(body)
        lines.append('    end')
        lines.append('')
        lines.append(f'    assign {inverse} = !{state};')

    for latch in cell.children('latch'):
        state, inverse = latch.args
        lines.append(f'    logic {state};')
        lines.append(f'    logic {inverse};')
        lines.append('')
        lines.append('    always_latch begin')
        keyword = 'if'
        for control, value in (('clear', 0), ('preset', 1)):
            function = latch.attr(control)
            if function:
                lines.append(f"        {keyword} ({verilog(function)}) {state} = 1'b{value};")
                keyword = 'else if'
        lines.append(f'        {keyword} ({verilog(latch.attr("enable"))}) {state} = {verilog(latch.attr("data_in"))};')
        lines.append('    end')
        lines.append('')
        lines.append(f'    assign {inverse} = !{state};')

    for table in cell.children('statetable'):
        for node in table.args[1].split():
            lines.append(f'    logic {node};')
        lines.append('')
        lines.append('    always_latch begin')
        write_statetable(table, lines)
        lines.append('    end')

    if len(lines) > 4:
        lines.append('')
    for pin_name, function in outputs:
        lines.append(f'    assign {pin_name} = {verilog(function)};')
    lines.append('')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def netlist_masters(path):
    masters = set()
    instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\(', re.M)
    with open(path) as handle:
        for match in instance.finditer(handle.read()):
            masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--skip', nargs='*', default=[])
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    masters = netlist_masters(args.netlist) - {'module'} - set(args.skip)
    cells = read_cells(args.liberty, masters)
    missing = sorted(master for master in masters if master.startswith('sg13g2_') and master not in cells)
    if missing:
        sys.exit('no Liberty cell for: ' + ' '.join(missing))

    with open(args.output, 'w') as handle:
        handle.write('// ' + '=' * 76 + '\n')
        handle.write('// cell_models.sv : zero-delay models of the netlist cells\n')
        handle.write('// ' + '=' * 76 + '\n\n')
        handle.write('/* verilator lint_off DECLFILENAME */\n')
        handle.write('/* verilator lint_off UNUSEDSIGNAL */\n\n')
        for name in sorted(cells):
            handle.write(write_cell(cells[name]))
            handle.write('\n')
    print(f'{len(cells)} cell models written to {args.output}')


if __name__ == '__main__':
    main()
