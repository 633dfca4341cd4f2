#!/usr/bin/env python3
"""Compare a stage's hold reading with sessions of one mode and corner."""
import argparse
import math
import os
import re
import sys

ROW = re.compile(r'^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$')
HEADER = re.compile(r'^(min_delay/hold group \S+|\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|)$')
SRAM_MASTER = re.compile(r'^RM_IHPSG13_')
CORNER_NAMES = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}


class Failure(Exception):
    pass


def read_report(path):
    """Worst hold slack of each endpoint in one scene's report."""
    if not os.path.isfile(path):
        raise Failure(f'{path} does not exist')
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip('\n')
            if number == 1 and line.startswith('# '):
                continue
            found = ROW.match(line)
            if found:
                endpoint, master, slack = found.group(1), found.group(2), float(found.group(5))
                if not math.isfinite(slack):
                    raise Failure(f'{path}:{number}: slack is not a number')
                if endpoint not in slacks or slack < slacks[endpoint][0]:
                    slacks[endpoint] = (slack, master)
            elif not HEADER.match(line):
                raise Failure(f'{path}:{number}: cannot read the line')
    if not slacks:
        raise Failure(f'{path} holds no endpoint')
    return slacks


def scenes_in(folder):
    if not os.path.isdir(folder):
        raise Failure(f'{folder} does not exist')
    names = sorted(name[:-4] for name in os.listdir(folder) if name.endswith('.rpt'))
    if not names:
        raise Failure(f'{folder} holds no report')
    return names


def read_margin(folder):
    """The flow's extra SRAM hold uncertainty by corner."""
    path = os.path.join(folder, 'sram_margin.txt')
    if not os.path.isfile(path):
        raise Failure(f'{path} does not exist')
    margin = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                corner, value = fields
                margin[corner] = float(value)
            except ValueError:
                raise Failure(f'{path}:{number}: cannot read the line') from None
    if not margin:
        raise Failure(f'{path} gives no margin')
    return margin


def corner_of(scene, margin):
    corner = scene.rsplit('_', 1)[-1]
    if corner not in margin:
        raise Failure(f'no SRAM margin for the corner of {scene}')
    return margin[corner]


def adjusted(slack, master, margin):
    """The flow's slack without its own SRAM margin."""
    return slack + margin if SRAM_MASTER.match(master) else slack


def differences(flow, reference, margin):
    """Flow minus reference per endpoint; positive is optimistic."""
    missing = sorted(set(reference) - set(flow))
    found = {}
    for endpoint, (slack, _) in reference.items():
        if endpoint in flow:
            flow_slack, flow_master = flow[endpoint]
            found[endpoint] = (adjusted(flow_slack, flow_master, margin) - slack, flow_master, slack)
    return found, missing, sorted(set(flow) - set(reference))


def summarize(scene, found, missing, extra, optimism, pessimism):
    optimistic = sorted(((value, endpoint) for endpoint, (value, _, _) in found.items() if value > optimism),
                        reverse=True)
    pessimistic = sorted((value, endpoint) for endpoint, (value, _, _) in found.items() if value < -pessimism)
    high = max(found.items(), key=lambda item: item[1][0])
    low = min(found.items(), key=lambda item: item[1][0])
    return {'scene': scene, 'endpoints': len(found), 'missing': missing, 'extra': extra,
            'optimistic': optimistic, 'pessimistic': pessimistic, 'high': high, 'low': low}


def group_of(endpoint):
    """A short label for an endpoint: its port bus or its unit."""
    if '/' not in endpoint:
        return re.sub(r'\[\d+\]$', '[*]', endpoint)
    instance, pin = endpoint.rsplit('/', 1)
    unit = instance.split('.')[0]
    if re.search(r'u_mem$', instance):
        return instance + '/' + re.sub(r'\[\d+\]$', '[*]', pin)
    return unit


def write_summary(out, rows, limits, title):
    optimism, pessimism = limits
    lines = [title, '',
             f'Flow minus reference, after the SRAM margin is taken off the flow. Refused above '
             f'+{optimism:.3f} ns; reported below -{pessimism:.3f} ns.', '',
             f'{"scene":<14} {"endpoints":>9} {"largest +":>10} {"largest -":>10} {"over":>5} {"under":>6}  where (largest +, largest -)']
    for row in rows:
        lines.append(f'{row["scene"]:<14} {row["endpoints"]:>9} {row["high"][1][0]:>+10.4f} {row["low"][1][0]:>+10.4f} '
                     f'{len(row["optimistic"]):>5} {len(row["pessimistic"]):>6}  {row["high"][0]}, {row["low"][0]}')
    for row in rows:
        if row['missing']:
            lines.append(f'{row["scene"]}: {len(row["missing"])} endpoints timed by the reference and not by the flow, '
                         f'first {row["missing"][0]}')
        if row['extra']:
            lines.append(f'{row["scene"]}: {len(row["extra"])} endpoints timed by the flow alone, first {row["extra"][0]}')
    for row in rows:
        if row['pessimistic']:
            groups = {}
            for value, endpoint in row['pessimistic']:
                group = groups.setdefault(group_of(endpoint), [0, 0.0, endpoint])
                group[0] += 1
                if value < group[1]:
                    group[1], group[2] = value, endpoint
            lines.append('')
            lines.append(f'{row["scene"]}: pessimistic by more than {pessimism:.3f} ns')
            for name, (count, worst, endpoint) in sorted(groups.items(), key=lambda item: item[1][1]):
                lines.append(f'  {name:<40} {count:>5}  worst {worst:+.4f} at {endpoint}')
        for value, endpoint in row['optimistic'][:20]:
            lines.append(f'{row["scene"]}: OPTIMISTIC {value:+.4f} ns at {endpoint}')
    text = '\n'.join(lines) + '\n'
    with open(out, 'w') as handle:
        handle.write(text)
    return text


def verdict(rows, label):
    failed = []
    for row in rows:
        if row['optimistic']:
            value, endpoint = row['optimistic'][0]
            failed.append(f'{row["scene"]} reads {len(row["optimistic"])} endpoints optimistic, '
                          f'worst {value:+.4f} ns at {endpoint}')
        if row['missing']:
            failed.append(f'{row["scene"]} leaves {len(row["missing"])} endpoints untimed, first {row["missing"][0]}')
    for line in failed:
        print(f'{label}: FAIL {line}')
    if not failed:
        print(f'{label}: PASS {len(rows)} scenes, '
              f'{sum(len(row["pessimistic"]) for row in rows)} endpoints pessimistic beyond the report limit')
    return 1 if failed else 0


def compare(args):
    single = scenes_in(os.path.join(args.folder, 'single'))
    margin = read_margin(args.folder)
    rows = []
    for scene in single:
        reference = read_report(os.path.join(args.folder, 'single', f'{scene}.rpt'))
        flow = read_report(os.path.join(args.folder, 'flow', f'{scene}.rpt'))
        found, missing, extra = differences(flow, reference, corner_of(scene, margin))
        rows.append(summarize(scene, found, missing, extra, args.optimism, args.pessimism))
    flow_scenes = scenes_in(os.path.join(args.folder, 'flow'))
    if sorted(flow_scenes) != sorted(single):
        raise Failure(f'the flow has scenes {" ".join(flow_scenes)}, the sessions {" ".join(single)}')
    text = write_summary(os.path.join(args.folder, 'summary.txt'), rows, (args.optimism, args.pessimism),
                         f'Hold reading of {args.folder}')
    sys.stdout.write(text)
    return verdict(rows, 'hold reading')


def read_signoff(path):
    """Hold slack of each endpoint from sign-off's timing facts."""
    if not os.path.isfile(path):
        raise Failure(f'{path} does not exist')
    slacks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != 'min' or fields[2] not in ('hold', 'output hold'):
                continue
            if len(fields) < 6:
                raise Failure(f'{path}:{number}: cannot read the line')
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failure(f'{path}:{number}: cannot read the slack') from None
            endpoint = fields[5]
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, '-')
    if not slacks:
        raise Failure(f'{path} holds no hold slack')
    return slacks


def against_signoff(args):
    rows = []
    margin = read_margin(args.folder)
    for scene in scenes_in(os.path.join(args.folder, 'flow')):
        mode, corner = scene.rsplit('_', 1)
        reference = read_signoff(os.path.join(args.timing, mode, CORNER_NAMES[corner], 'sta.tsv'))
        flow = read_report(os.path.join(args.folder, 'flow', f'{scene}.rpt'))
        found, missing, extra = differences(flow, reference, corner_of(scene, margin))
        rows.append(summarize(scene, found, missing, extra, args.optimism, args.pessimism))
    text = write_summary(args.out, rows, (args.optimism, args.pessimism),
                         f'Flow against sign-off on sign-off\'s parasitics, {args.folder}')
    sys.stdout.write(text)
    return 0


def excerpt(args):
    """A few endpoints of each scene of a reading, for the bad inputs."""
    shifts = dict((item.split('=')[0], float(item.split('=')[1])) for item in args.shift)
    for side in ('flow', 'single'):
        os.makedirs(os.path.join(args.out, side), exist_ok=True)
    for scene in args.scenes:
        rows = {}
        for side in ('flow', 'single'):
            path = os.path.join(args.folder, side, f'{scene}.rpt')
            rows[side] = {}
            with open(path) as lines:
                for line in lines:
                    found = ROW.match(line.rstrip('\n'))
                    if found and found.group(1) not in rows[side]:
                        rows[side][found.group(1)] = found
        chosen = []
        for pattern in args.pick:
            matching = sorted(endpoint for endpoint in rows['single'] if re.search(pattern, endpoint)
                              and endpoint in rows['flow'])
            chosen += matching[:args.count]
        for side in ('flow', 'single'):
            with open(os.path.join(args.out, side, f'{scene}.rpt'), 'w') as handle:
                handle.write(f'# excerpt of {args.label}, made by scripts/hold_reading.py excerpt\n')
                handle.write(f'min_delay/hold group all\n\n')
                for number, endpoint in enumerate(chosen):
                    row = rows[side][endpoint]
                    slack = float(row.group(5))
                    if side == 'flow' and scene == args.shift_scene:
                        slack = round(slack + shifts.get(endpoint, 0.0), 6)
                    line = (f'{endpoint} ({row.group(2)})  {row.group(3)}  {row.group(4)}  {slack:.6f} '
                            f'({"MET" if slack >= 0 else "VIOLATED"})')
                    if side == 'flow' and scene == args.cut_scene and number == 4:
                        line = line[:len(line) // 2]
                    handle.write(line + '\n')
    with open(os.path.join(args.folder, 'sram_margin.txt')) as source, \
            open(os.path.join(args.out, 'sram_margin.txt'), 'w') as target:
        target.write(source.read())
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('compare')
    check.add_argument('folder')
    check.add_argument('--optimism', type=float, default=0.01)
    check.add_argument('--pessimism', type=float, default=0.05)
    final = commands.add_parser('signoff')
    final.add_argument('folder')
    final.add_argument('--timing', required=True)
    final.add_argument('--optimism', type=float, default=0.01)
    final.add_argument('--pessimism', type=float, default=0.05)
    final.add_argument('--out', required=True)
    cut = commands.add_parser('excerpt')
    cut.add_argument('folder')
    cut.add_argument('--out', required=True)
    cut.add_argument('--label', required=True)
    cut.add_argument('--scenes', nargs='+', required=True)
    cut.add_argument('--pick', nargs='+', required=True)
    cut.add_argument('--count', type=int, default=10)
    cut.add_argument('--shift', nargs='*', default=[])
    cut.add_argument('--shift-scene', default='')
    cut.add_argument('--cut-scene', default='')
    args = parser.parse_args()
    try:
        if args.command == 'excerpt':
            return excerpt(args)
        return compare(args) if args.command == 'compare' else against_signoff(args)
    except Failure as error:
        print(f'hold reading: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
