#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ENGINE = 'filter_engine.sv'
RATE_ITEM = re.compile(r"^(\s*)(5'd(\d+)|default): rate_weight = 32'h([0-9A-Fa-f]{8});\s*$")
PREVIOUS_ITEM = re.compile(r"^(\s*)assign previous_weight = (\{1'b0, 8'd(\d+) - \{2'd0, interval_log2, 1'b0\}, "
                           r"23'h([0-9A-Fa-f]{6})\});\s*$")
DUMP_LOG2_RANGE = range(14, 22)


def weight_items(lines):
    """(name, L, line index, value, new line for a value) for every item of the weight table."""
    items = []
    for index, line in enumerate(lines):
        match = RATE_ITEM.match(line)
        if match:
            indent, label, number, value = match.groups()
            if number is None:
                covered = {item[1] for item in items if item[0] == 'w1'}
                dump_log2 = max(DUMP_LOG2_RANGE)
                if dump_log2 in covered:
                    raise SystemExit('weight-faults: the default item of rate_weight is not L = 21')
            else:
                dump_log2 = int(number)

            def edit(bits, indent=indent, label=label):
                return f"{indent}{label}: rate_weight = 32'h{bits:08X};\n"
            items.append(('w1', dump_log2, index, int(value, 16), edit))
            continue
        match = PREVIOUS_ITEM.match(line)
        if match:
            indent, expression, base, fraction = match.groups()
            for dump_log2 in DUMP_LOG2_RANGE:
                value = ((int(base) - 2 * dump_log2) << 23) | int(fraction, 16)

                def edit(bits, indent=indent, expression=expression, dump_log2=dump_log2):
                    return (f"{indent}assign previous_weight = (interval_log2 == 5'd{dump_log2}) ? "
                            f"32'h{bits:08X} : {expression};\n")
                items.append(('w0', dump_log2, index, value, edit))
    found = {(item[0], item[1]) for item in items}
    wanted = {(name, dump_log2) for name in ('w1', 'w0') for dump_log2 in DUMP_LOG2_RANGE}
    if found != wanted:
        raise SystemExit(f'weight-faults: weight items not found in {ENGINE}: {sorted(wanted - found)}')
    return sorted(items, key=lambda item: (item[1], item[0] != 'w1'))


def plant(rtl, out, lines, line_index, new_line):
    """A scratch copy of the RTL with one line of the filter engine replaced."""
    os.makedirs(out, exist_ok=True)
    copies = []
    for path in rtl:
        target = os.path.join(out, os.path.basename(path))
        if os.path.basename(path) == ENGINE and line_index is not None:
            changed = list(lines)
            changed[line_index] = new_line
            with open(target, 'w') as handle:
                handle.writelines(changed)
            differ = [n for n, (a, b) in enumerate(zip(lines, changed)) if a != b]
            if differ != [line_index]:
                raise SystemExit(f'weight-faults: {out}: the fault was not planted')
        else:
            shutil.copyfile(path, target)
        copies.append(target)
    return copies


def simulate(command, log):
    start = time.monotonic()
    with open(log, 'w') as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            status = 'timeout'
    seconds = time.monotonic() - start
    with open(log, errors='replace') as handle:
        text = handle.read().splitlines()
    lines = [line for line in text if line.strip()]
    last = lines[-1].strip() if lines else ''
    errors = [line.strip() for line in text if line.startswith('ERROR at ')]
    return status, last, errors, seconds


def main():
    parser = argparse.ArgumentParser(description='Move each Doppler weight by one ulp and require the bench '
                                                 'run to fail.')
    parser.add_argument('--simulate', required=True, help='simulation command without sources or plusargs')
    parser.add_argument('--rtl', nargs='+', required=True)
    parser.add_argument('--bench', nargs='+', required=True)
    parser.add_argument('--run', default='rates')
    parser.add_argument('--steps', default='1,-1', help='ulp steps to plant (default 1,-1)')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    engine = [path for path in args.rtl if os.path.basename(path) == ENGINE]
    if len(engine) != 1:
        raise SystemExit(f'weight-faults: {ENGINE} is not among the RTL files')
    with open(engine[0]) as handle:
        lines = handle.readlines()
    items = weight_items(lines)
    steps = [int(step) for step in args.steps.split(',')]

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    plusargs = [f'+test={args.run}', '+period_ns=6.45']
    jobs = [('none', None, 0, None, None, None)]
    for name, dump_log2, index, value, edit in items:
        for step in steps:
            jobs.append((name, dump_log2, step, index, value, edit((value + step) & 0xFFFFFFFF)))

    def run(job):
        name, dump_log2, step, index, value, new_line = job
        label = 'unchanged' if name == 'none' else f'{name}_L{dump_log2}_{"plus" if step > 0 else "minus"}'
        folder = os.path.join(args.out, label)
        copies = plant(args.rtl, folder, lines, index, new_line)
        command = shlex.split(args.simulate) + copies + args.bench + plusargs
        with open(os.path.join(folder, 'command.txt'), 'w') as handle:
            handle.write(shlex.join(command) + '\n')
        return label, job, simulate(command, folder + '.log')

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, jobs))
    total = time.monotonic() - started

    rows = []
    failed = []
    for label, (name, dump_log2, step, _, value, _), (status, last, errors, seconds) in results:
        if name == 'none':
            verdict = 'pass' if status == 0 and last == 'BENCH PASS' and not errors else 'FAIL'
            if verdict != 'pass':
                failed.append(f'{label}: the unchanged copy did not pass ({last or status})')
        elif last == 'BENCH PASS':
            verdict = 'MISS'
            failed.append(f'{label}: passed')
        elif last == 'BENCH FAIL' and errors:
            verdict = 'caught'
        else:
            verdict = 'NO VERDICT'
            failed.append(f'{label}: ended without a verdict of the bench (exit {status}, last line {last!r})')
        rows.append({
            'item': 'none' if name == 'none' else name,
            'L': '' if dump_log2 is None else dump_log2,
            'step_ulp': '' if name == 'none' else f'{step:+d}',
            'value': '' if value is None else f'{value:08X}',
            'scratch_value': '' if value is None else f'{(value + step) & 0xFFFFFFFF:08X}',
            'verdict': verdict,
            'seconds': f'{seconds:.1f}',
            'first_error': errors[0] if errors else '',
        })

    with open(os.path.join(args.out, 'results.csv'), 'w', newline='') as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    for row in rows:
        print(f"{row['item']:4} {str(row['L']):2} {row['step_ulp']:2} {row['value']:8} {row['scratch_value']:8} "
              f"{row['verdict']:10} {row['seconds']:>6} s  {row['first_error'][:110]}")
    caught = sum(row['verdict'] == 'caught' for row in rows)
    print(f'weight-faults: {caught} of {len(rows) - 1} changed copies caught by {args.run}, '
          f'{len(failed)} failures, {total:.0f} s with {args.jobs} jobs')
    for line in failed:
        print(f'weight-faults: {line}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
