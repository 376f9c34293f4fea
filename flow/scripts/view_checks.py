#!/usr/bin/env python3
"""Put the derated check margins and the input slew limits of abstract.tcl
into a write_timing_model library.

usage: view_checks.py MODEL_LIB MARGINS OUT_LIB
"""
import re
import sys

LIBRARY = re.compile(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*$')
CELL = re.compile(r'^(\s*)cell\s*\(')
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
DIRECTION = re.compile(r'^(\s*)direction\s*:\s*(\w+);\s*$')
CLOCK = re.compile(r'^\s*clock\s*:\s*true;\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)";\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+);\s*$')
CONSTRAINT = re.compile(r'^(\s*)(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"([^"]+)";\s*$')
CHECK_TYPES = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}
CORNERS = ('slow', 'typical', 'fast')

# a derated margin below the model's own is a margin of another design,
# corner or pin, since a derate only ever adds to a check
TOLERANCE = 0.01


class Failure(Exception):
    pass


def number(text, path, line_number, what):
    try:
        return float(text)
    except ValueError:
        raise Failure('%s:%d: %s %r is no number' % (path, line_number, what, text))


def read_margins(path):
    corner = None
    checks = {}
    bounds = set()
    limits = {}
    supplies = set()
    unread = set()
    with open(path) as margins:
        for line_number, line in enumerate(margins, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'check' and len(fields) == 7:
                _, pin, clock, kind, rf, slew, value = fields
                if kind not in CHECK_TYPES or rf not in ('rise', 'fall'):
                    raise Failure('%s:%d: unknown check %s %s' % (path, line_number, kind, rf))
                key = (pin, clock, kind, rf)
                slew = number(slew, path, line_number, 'slew')
                table = checks.setdefault(key, {})
                if slew in table:
                    raise Failure('%s:%d: %s at %g ps given twice' % (path, line_number, ' '.join(key), slew))
                table[slew] = number(value, path, line_number, 'margin')
            elif fields[0] == 'bound' and len(fields) == 3:
                bounds.add((fields[1], fields[2]))
            elif fields[0] == 'limit' and len(fields) in (3, 4):
                pin = fields[1]
                if pin in limits:
                    raise Failure('%s:%d: slew limit of %s given twice' % (path, line_number, pin))
                if fields[2] == 'none':
                    raise Failure('%s:%d: %s reaches no cell with a slew limit' % (path, line_number, pin))
                limit = number(fields[2], path, line_number, 'slew limit')
                if limit <= 0:
                    raise Failure('%s:%d: %s has a slew limit of %g ps, at or below zero' % (path, line_number, pin, limit))
                limits[pin] = limit
            elif fields[0] == 'supply' and len(fields) == 2:
                supplies.add(fields[1])
            elif fields[0] == 'unread' and len(fields) == 2:
                unread.add(fields[1])
            elif fields[0] == 'corner' and len(fields) == 2:
                if corner is not None:
                    raise Failure('%s:%d: corner given twice' % (path, line_number))
                if fields[1] not in CORNERS:
                    raise Failure('%s:%d: unknown corner %s' % (path, line_number, fields[1]))
                corner = fields[1]
            else:
                raise Failure('%s:%d: unread line %r' % (path, line_number, line.rstrip()))
    if corner is None:
        raise Failure('%s: no corner' % path)
    if not checks:
        raise Failure('%s: no check margins' % path)
    for key, table in checks.items():
        if min(table) != 0:
            raise Failure('%s: %s starts at %g ps of input slew, not at an ideal edge' % (path, ' '.join(key), min(table)))
    both = supplies & set(limits)
    if both:
        raise Failure('%s: supply %s has a slew limit' % (path, sorted(both)[0]))
    both = unread & (set(limits) | set(key[0] for key in checks))
    if both:
        raise Failure('%s: %s is read by no cell but has a slew limit or check margins' % (path, sorted(both)[0]))
    return corner, checks, bounds, limits, supplies, unread


def merge(model_path, margins_path, out_path):
    corner, checks, bounds, limits, supplies, unread = read_margins(margins_path)
    with open(model_path) as model:
        lines = model.readlines()

    library = None
    templates = {}
    tables = {}
    template_at = None
    pin = None
    pin_depth = None
    directions = {}
    clocks = set()
    depth = 0
    timing_depth = None
    related = kind = rf = None
    table = None
    unit = None
    seen = set()
    kept = []
    raised = {}
    out = []
    for line_number, line in enumerate(lines, 1):
        braces = line.count('{') - line.count('}')
        match = LIBRARY.match(line)
        if match:
            library = match.group(1)
            if not library.endswith('_' + corner):
                raise Failure('%s: library %s, the margins are of the %s corner' % (model_path, library, corner))
        match = TIME_UNIT.match(line)
        if match:
            unit = match.group(1)
        match = CELL.match(line)
        if match and template_at is None:
            template_at = (len(out), match.group(1))
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pin_depth = depth
        if TIMING.match(line):
            if timing_depth is not None:
                raise Failure('%s:%d: timing group inside a timing group' % (model_path, line_number))
            timing_depth = depth
            related = kind = rf = None
        if pin_depth is not None and timing_depth is None:
            match = DIRECTION.match(line)
            if match:
                directions[pin] = match.group(2)
                if match.group(2) == 'input' and pin in limits:
                    out.append(line)
                    line = '%smax_transition : %.1f;\n' % (match.group(1), limits[pin])
            if CLOCK.match(line):
                clocks.add(pin)
        if timing_depth is not None:
            match = RELATED.match(line)
            if match:
                related = match.group(1)
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
            match = CONSTRAINT.match(line)
            if match:
                if kind not in CHECK_TYPES or related is None or pin is None:
                    raise Failure('%s:%d: constraint outside a check arc' % (model_path, line_number))
                if match.group(3) != 'scalar':
                    raise Failure('%s:%d: check table %s is not scalar' % (model_path, line_number, match.group(3)))
                rf = match.group(2)
                key = (pin, related, kind, rf)
                table = checks.get(key)
                if table is not None:
                    slews = sorted(table)
                    if pin in limits and slews[-1] != limits[pin]:
                        raise Failure('%s: margins end at %g ps of input slew, the limit is %g ps'
                                      % (' '.join(key), slews[-1], limits[pin]))
                    name = 'check_slew_%d' % len(slews)
                    templates.setdefault(name, slews)
                    tables[name] = tables.get(name, 0) + 1
                    out.append('%s%s_constraint(%s) {\n' % (match.group(1), rf, name))
                    line = '%s  index_1("%s");\n' % (match.group(1), ', '.join('%.1f' % slew for slew in slews))
            match = VALUES.match(line)
            if match and kind in CHECK_TYPES:
                if rf is None:
                    raise Failure('%s:%d: values outside a constraint' % (model_path, line_number))
                key = (pin, related, kind, rf)
                if key in seen:
                    raise Failure('%s:%d: check arc %s twice in the model' % (model_path, line_number, ' '.join(key)))
                seen.add(key)
                try:
                    old = float(match.group(2))
                except ValueError:
                    raise Failure('%s:%d: values %r is not one number' % (model_path, line_number, match.group(2)))
                if table is not None:
                    new = table[0]
                    if new < old - TOLERANCE:
                        raise Failure('%s: derated margin %.3f below the model\'s %.3f' % (' '.join(key), new, old))
                    line = '%s%s%s' % (match.group(1), ', '.join('%.5f' % table[slew] for slew in sorted(table)),
                                       match.group(3))
                    if kind not in raised or new - old > raised[kind][1]:
                        raised[kind] = (' '.join(key), new - old)
                elif (pin, related) in bounds:
                    kept.append(key)
                else:
                    raise Failure('%s: no derated margin for this check arc of the model' % ' '.join(key))
                rf = None
                table = None
        depth += braces
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
        out.append(line)

    if library is None:
        raise Failure('%s: no library group' % model_path)
    if unit != '1ps':
        raise Failure('%s: time unit %r, the margins are in ps' % (model_path, unit))
    if depth != 0:
        raise Failure('%s: unbalanced braces' % model_path)
    missing = sorted(set(checks) - seen)
    if missing:
        raise Failure('%d margins without a check arc in the model, such as %s'
                      % (len(missing), ' '.join(missing[0])))
    inputs = set(name for name, direction in directions.items() if direction == 'input') - clocks
    unlimited = sorted(inputs - set(limits) - supplies - unread)
    if unlimited:
        raise Failure('%d data inputs of the model without a slew limit, such as %s' % (len(unlimited), unlimited[0]))
    stray = sorted((set(limits) | unread) - inputs)
    if stray:
        raise Failure('%d slew limits or unread inputs on no data input of the model, such as %s'
                      % (len(stray), stray[0]))
    if templates and template_at is None:
        raise Failure('%s: no cell group' % model_path)

    at, indent = template_at if template_at else (0, '')
    groups = []
    for name, slews in sorted(templates.items()):
        groups += ['%slu_table_template(%s) {\n' % (indent, name),
                   '%s  variable_1 : constrained_pin_transition;\n' % indent,
                   '%s  index_1("%s");\n' % (indent, ', '.join('%.1f' % slew for slew in slews)),
                   '%s}\n' % indent]
    out[at:at] = groups

    with open(out_path, 'w') as result:
        result.writelines(out)
    print('view_checks: %d check arcs derated, %d under a set_max_delay bound kept as written'
          % (len(seen) - len(kept), len(kept)))
    if limits:
        print('view_checks: max_transition on %d data inputs, %.1f to %.1f ps'
              % (len(limits), min(limits.values()), max(limits.values())))
    if unread:
        print('view_checks: no max_transition on %d inputs that no cell reads: %s'
              % (len(unread), ' '.join(sorted(unread))))
    for name in sorted(tables):
        print('view_checks: %d check tables over %s input slews' % (tables[name], name.split('_')[-1]))
    for kind in sorted(raised):
        print('view_checks: largest %s increase %.2f ps (%s)' % (kind, raised[kind][1], raised[kind][0]))


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    try:
        merge(*sys.argv[1:])
    except (Failure, OSError) as error:
        print('FAIL  view_checks  %s' % error)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
