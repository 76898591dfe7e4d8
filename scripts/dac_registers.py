#!/usr/bin/env python3
import argparse
import statistics
import sys

PORTS = ['dac_strobe'] + [f'dac_data[{k}]' for k in range(128)]
COLUMNS = ['port', 'register', 'pin_x', 'pin_y', 'register_x', 'register_y', 'late_ns', 'early_ns']


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            sys.exit(f'{path}: unexpected header {header}')
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                sys.exit(f'{path}:{number}: cannot parse {line.strip()!r}')
            port, register = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                sys.exit(f'{path}:{number}: cannot parse {line.strip()!r}')
            if port in rows:
                sys.exit(f'{path}:{number}: {port} appears twice')
            rows[port] = (register, *values)
    missing = [port for port in PORTS if port not in rows]
    extra = [port for port in rows if port not in PORTS]
    if missing or extra:
        sys.exit(f'{path}: missing {missing[:4]} extra {extra[:4]}')
    return rows


def main():
    parser = argparse.ArgumentParser(description='distance of the dac registers to their pins, and clock-to-output')
    parser.add_argument('slow')
    parser.add_argument('fast')
    parser.add_argument('--limit', type=float, default=50.0, help='largest distance allowed, um')
    parser.add_argument('--table', help='per-output table to write')
    args = parser.parse_args()

    slow = read_table(args.slow)
    fast = read_table(args.fast)
    distances = {}
    lines = ['port\tregister\tdistance_um\tslow_late_ns\tslow_early_ns\tfast_late_ns\tfast_early_ns']
    for port in PORTS:
        register, pin_x, pin_y, register_x, register_y, slow_late, slow_early = slow[port]
        if fast[port][0] != register or fast[port][1:5] != slow[port][1:5]:
            sys.exit(f'{port}: the corners disagree on its register or places')
        distance = abs(register_x - pin_x) + abs(register_y - pin_y)
        distances[port] = distance
        lines.append(f'{port}\t{register}\t{distance:.1f}\t{slow_late:.4f}\t{slow_early:.4f}\t'
                     f'{fast[port][5]:.4f}\t{fast[port][6]:.4f}')
    if args.table:
        with open(args.table, 'w') as table:
            table.write('\n'.join(lines) + '\n')

    values = sorted(distances.values())
    print(f'dac registers: {len(values)}, distance to pin (Manhattan) median {statistics.median(values):.1f} um, '
          f'max {values[-1]:.1f} um, limit {args.limit:.1f} um')
    for name, rows in (('slow', slow), ('fast', fast)):
        late = [rows[port][5] for port in PORTS]
        early = [rows[port][6] for port in PORTS]
        print(f'clock-to-output {name}: late {min(late):.3f} to {max(late):.3f} ns (spread {max(late) - min(late):.3f}), '
              f'early {min(early):.3f} to {max(early):.3f} ns (spread {max(early) - min(early):.3f})')
    far = [(port, distance) for port, distance in distances.items() if distance > args.limit]
    for port, distance in sorted(far, key=lambda item: -item[1])[:10]:
        print(f'  {port}: {distance:.1f} um from its pin')
    if far:
        print(f'dac registers: FAIL, {len(far)} beyond {args.limit:.1f} um')
        return 1
    print('dac registers: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
