#!/usr/bin/env python3
# ============================================================================
# check_grade_design.py : a speed grade's design file against design.json
# ============================================================================
import argparse
import json
import sys
import tomllib


def core_clock(design, path):
    clocks = [clock for clock in design.get('clocks', []) if clock.get('port') == 'clk_core']
    if len(clocks) != 1:
        raise SystemExit(f'FAIL grade design: {path} has {len(clocks)} clk_core entries')
    return clocks[0]


def limit_period(path):
    with open(path, 'rb') as handle:
        limits = tomllib.load(handle)
    periods = [clock['period_ns'] for clock in limits.get('timing', {}).get('clock', [])
               if clock.get('name') == 'clk_core' and 'func' in clock.get('modes', [])]
    if len(periods) != 1:
        raise SystemExit(f'FAIL grade design: {path} has {len(periods)} func entries for clk_core')
    return periods[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='design file of the main grade')
    parser.add_argument('--grade', required=True, help='design file of the speed grade')
    parser.add_argument('--limits', required=True, help="the grade's limits file")
    options = parser.parse_args()

    with open(options.base) as handle:
        base = json.load(handle)
    with open(options.grade) as handle:
        grade = json.load(handle)
    period = limit_period(options.limits)
    failures = 0

    def verdict(name, passed, text):
        nonlocal failures
        failures += not passed
        print(f'{"PASS" if passed else "FAIL"} grade design {name}: {text}')

    # RTL and bench file lists, in order
    for key in ('files', 'inc'):
        same = base.get(key) == grade.get(key)
        verdict(key, same and key in base, f'{len(base.get(key, []))} entries in {options.base}, '
                f'{len(grade.get(key, []))} in {options.grade}, ' + ('equal' if same else 'different'))
    same = base.get('bench') == grade.get('bench')
    verdict('bench', same, 'bench files, data and tests ' + ('equal' if same else 'different'))

    # Only the core clock may differ, and only in its period and target
    base_clock = core_clock(base, options.base)
    grade_clock = core_clock(grade, options.grade)
    verdict('clk_core', grade_clock.get('period_ns') == period and grade_clock.get('target_ns') == period,
            f'period {grade_clock.get("period_ns")} ns, target {grade_clock.get("target_ns")} ns, '
            f'limit {period} ns')
    rest = {key: value for key, value in grade.items() if key != 'clocks'}
    base_rest = {key: value for key, value in base.items() if key != 'clocks'}
    others = [key for key in sorted(set(rest) | set(base_rest)) if rest.get(key) != base_rest.get(key)]
    verdict('other keys', not others, 'equal' if not others else f'differ in {" ".join(others)}')
    strip = lambda clock: {key: value for key, value in clock.items() if key not in ('period_ns', 'target_ns')}
    base_clocks = [clock if clock.get('port') != 'clk_core' else strip(clock) for clock in base['clocks']]
    grade_clocks = [clock if clock.get('port') != 'clk_core' else strip(clock) for clock in grade['clocks']]
    verdict('other clocks', base_clocks == grade_clocks,
            'equal' if base_clocks == grade_clocks else 'differ beyond the core period')

    print(f'grade design check: {failures} failed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
