#!/usr/bin/env python3
"""Put the derated check margins of abstract.tcl into the check arcs of a
write_timing_model library.

usage: view_checks.py MODEL_LIB MARGINS OUT_LIB
"""
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)";\s*$')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+);\s*$')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\((\w+)\)\s*\{\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
TIME_UNIT = re.compile(r'^\s*time_unit\s*:\s*"([^"]+)";\s*$')
CHECK_TYPES = {'setup_rising', 'setup_falling', 'hold_rising', 'hold_falling'}

# a derated margin below the model's own is a margin of another design,
# corner or pin, since a derate only ever adds to a check
TOLERANCE = 0.01


class Failure(Exception):
    pass


def read_margins(path):
    checks = {}
    bounds = set()
    with open(path) as margins:
        for number, line in enumerate(margins, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'check' and len(fields) == 6:
                _, pin, clock, kind, rf, value = fields
                if kind not in CHECK_TYPES or rf not in ('rise', 'fall'):
                    raise Failure('%s:%d: unknown check %s %s' % (path, number, kind, rf))
                key = (pin, clock, kind, rf)
                if key in checks:
                    raise Failure('%s:%d: %s given twice' % (path, number, ' '.join(key)))
                try:
                    checks[key] = float(value)
                except ValueError:
                    raise Failure('%s:%d: margin %r is no number' % (path, number, value))
            elif fields[0] == 'bound' and len(fields) == 3:
                bounds.add((fields[1], fields[2]))
            else:
                raise Failure('%s:%d: unread line %r' % (path, number, line.rstrip()))
    if not checks:
        raise Failure('%s: no check margins' % path)
    return checks, bounds


def merge(model_path, margins_path, out_path):
    checks, bounds = read_margins(margins_path)
    with open(model_path) as model:
        lines = model.readlines()

    pin = None
    depth = 0
    timing_depth = None
    related = kind = rf = None
    unit = None
    seen = set()
    kept = []
    raised = {}
    out = []
    for number, line in enumerate(lines, 1):
        match = TIME_UNIT.match(line)
        if match:
            unit = match.group(1)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            if timing_depth is not None:
                raise Failure('%s:%d: timing group inside a timing group' % (model_path, number))
            timing_depth = depth
            related = kind = rf = None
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
                    raise Failure('%s:%d: constraint outside a check arc' % (model_path, number))
                if match.group(2) != 'scalar':
                    raise Failure('%s:%d: check table %s is not scalar' % (model_path, number, match.group(2)))
                rf = match.group(1)
            match = VALUES.match(line)
            if match and kind in CHECK_TYPES:
                if rf is None:
                    raise Failure('%s:%d: values outside a constraint' % (model_path, number))
                key = (pin, related, kind, rf)
                if key in seen:
                    raise Failure('%s:%d: check arc %s twice in the model' % (model_path, number, ' '.join(key)))
                seen.add(key)
                try:
                    old = float(match.group(2))
                except ValueError:
                    raise Failure('%s:%d: values %r is not one number' % (model_path, number, match.group(2)))
                if key in checks:
                    new = checks[key]
                    if new < old - TOLERANCE:
                        raise Failure('%s: derated margin %.3f below the model\'s %.3f' % (' '.join(key), new, old))
                    line = '%s%.5f%s' % (match.group(1), new, match.group(3))
                    if kind not in raised or new - old > raised[kind][1]:
                        raised[kind] = (' '.join(key), new - old)
                elif (pin, related) in bounds:
                    kept.append(key)
                else:
                    raise Failure('%s: no derated margin for this check arc of the model' % ' '.join(key))
                rf = None
        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
        out.append(line)

    if unit != '1ps':
        raise Failure('%s: time unit %r, the margins are in ps' % (model_path, unit))
    if depth != 0:
        raise Failure('%s: unbalanced braces' % model_path)
    missing = sorted(set(checks) - seen)
    if missing:
        raise Failure('%d margins without a check arc in the model, such as %s'
                      % (len(missing), ' '.join(missing[0])))

    with open(out_path, 'w') as result:
        result.writelines(out)
    print('view_checks: %d check arcs derated, %d under a set_max_delay bound kept as written'
          % (len(seen) - len(kept), len(kept)))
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
