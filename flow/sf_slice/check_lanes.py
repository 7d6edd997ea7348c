#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_lanes.py  Lane slew between abutting slices, from the view
# ----------------------------------------------------------------------------

import re
import sys


def pin_blocks(text):
    for match in re.finditer(r'pin\s*\(\s*"?(lane_(?:in|out)\[\d+\])"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('{', position)
            close = text.find('}', position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), text[match.end():position]


def number(block, name):
    found = re.search(r'\b%s\s*:\s*([-\d.eE]+)' % name, block)
    return float(found.group(1)) if found else None


def numbers(string):
    return [float(value) for value in re.split(r'[,\s"\\]+', string) if value]


def interpolate(points, values, load):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if load <= high or index == len(points) - 2:
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def output_slew(text, block, load):
    # Worst rise or fall transition of the clock arcs, at the given load
    worst = None
    for match in re.finditer(r'(rise|fall)_transition\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^)]*)\)', block):
        template = re.search(r'lu_table_template\s*\(\s*%s\s*\)\s*\{([^}]*)\}' % match.group(2), text)
        variable = re.search(r'variable_1\s*:\s*(\w+)', template.group(1)).group(1)
        if variable != 'total_output_net_capacitance':
            raise ValueError('transition table %s is not indexed by load' % match.group(2))
        points = numbers(re.search(r'index_1\s*\(([^)]*)\)', template.group(1)).group(1))
        values = numbers(match.group(3))[:len(points)]
        slew = interpolate(points, values, load)
        worst = slew if worst is None else max(worst, slew)
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit('usage: check_lanes.py SLICE_SLOW_LIB')
    with open(sys.argv[1]) as handle:
        text = handle.read()
    pins = dict(pin_blocks(text))
    bits = sorted(int(name[8:-1]) for name in pins if name.startswith('lane_in['))
    if not bits:
        sys.exit('FAIL no lane pins in %s' % sys.argv[1])

    failures = 0
    worst = None
    largest_cap = 0.0
    for bit in bits:
        lane_in = pins['lane_in[%d]' % bit]
        lane_out = pins.get('lane_out[%d]' % bit)
        if lane_out is None:
            sys.exit('FAIL lane_out[%d] missing' % bit)
        in_cap = number(lane_in, 'capacitance')
        limit = number(lane_in, 'max_transition')
        own_cap = number(lane_out, 'capacitance') or 0.0
        slew = output_slew(text, lane_out, own_cap + in_cap)
        if slew is None or limit is None:
            sys.exit('FAIL lane %d has no transition table or limit' % bit)
        largest_cap = max(largest_cap, in_cap, own_cap)
        slack = limit - slew
        if worst is None or slack < worst[0]:
            worst = (slack, bit, slew, limit)
        if slack < 0:
            failures += 1

    slack, bit, slew, limit = worst
    print('lanes %d, largest pin capacitance %.2f fF, worst lane %d: slew %.1f ps, limit %.1f ps'
          % (len(bits), largest_cap, bit, slew, limit))
    if failures:
        print('FAIL %d lanes over their slew limit' % failures)
        return 1
    print('passed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
