#!/usr/bin/env python3
# ============================================================================
# report.py : view check results gathered into one report
# ============================================================================

import os
import re
import sys

# A session's log must hold no warning or error while it reads a view
TROUBLE = re.compile(r'warning|error|not found|unknown|cannot', re.I)


def session(result_path):
    lines = []
    failed = False
    if not os.path.exists(result_path):
        return [f'FAIL {result_path}: no result, the session stopped'], True
    text = open(result_path).read().splitlines()
    if not text or text[-1].split()[:1] != ['done']:
        lines.append(f'FAIL {result_path}: result incomplete')
        failed = True
    for line in text:
        if line.startswith('PASS') or line.startswith('FAIL'):
            lines.append(line)
            failed |= line.startswith('FAIL')
        elif line.split()[:1] != ['done']:
            lines.append(f'FAIL {result_path}: cannot read {line!r}')
            failed = True

    log = os.path.splitext(result_path)[0] + '.log'
    if os.path.exists(log):
        reading = None
        for line in open(log, errors='replace'):
            line = line.rstrip('\n')
            match = re.match(r'views: (begin|end) (\S+)', line)
            if match:
                reading = match.group(2) if match.group(1) == 'begin' else None
            elif reading and TROUBLE.search(line):
                lines.append(f'FAIL {result_path}: while reading {reading}: {line.strip()[:200]}')
                failed = True
        if reading:
            lines.append(f'FAIL {result_path}: the session stopped while reading {reading}')
            failed = True
    return lines, failed


def main():
    out, results = sys.argv[1], sys.argv[2:]
    report = ['Hand-off views read back in sessions of their own', '']
    failures = 0
    for result in results:
        lines, failed = session(result)
        report += lines
        failures += failed
    report += ['', f'{len(results)} results, {failures} failed',
               'FAIL hand-off views' if failures else 'PASS hand-off views']
    with open(out, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(line for line in report if not line.startswith('PASS ')))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
