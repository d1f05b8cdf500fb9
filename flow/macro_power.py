#!/usr/bin/env python3
"""Macro power of the activity table against the sign-off's power by instance, per macro type"""

import argparse
import json
import re
import sys
import tomllib


class Failure(Exception):
    pass


COLUMNS = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
TOLERANCE = 0.10


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')


# The table's section "Macro power by type": a header, one row per type and a total
def read_prediction(path):
    lines = read_text(path).splitlines()
    starts = [number for number, line in enumerate(lines) if line.startswith('Macro power by type')]
    if len(starts) != 1:
        raise Failure(f'{path} has no macro power by type')
    number = starts[0] + 1
    header = lines[number].split() if number < len(lines) else []
    if header[:2] != ['type', 'macros'] or 'total' not in header or 'buses' not in header:
        raise Failure(f'{path}: line {number + 1} is not the header of the macro power by type')
    prediction = {}
    for number in range(number + 1, len(lines)):
        words = lines[number].split()
        if not words:
            break
        try:
            if len(words) != len(header):
                raise ValueError
            row = {'macros': int(words[1])}
            row.update({name: float(word) * 1e-3 for name, word in zip(header[2:], words[2:])})
        except ValueError:
            raise Failure(f'{path}: line {number + 1} is not understood')
        prediction[words[0]] = row
    prediction.pop('total', None)
    if not prediction:
        raise Failure(f'{path} gives no macro type')
    return prediction


def read_instances(path, types):
    lines = read_text(path).splitlines()
    if not lines:
        raise Failure(f'{path} is empty')
    if lines[0].split('\t') != COLUMNS:
        raise Failure(f'{path}: the header is not {" ".join(COLUMNS)}')
    views = {kind: {'macros': 0, 'power': 0.0} for kind in types}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            internal, switching, leakage, _ = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f'{path}: line {number} is not understood')
        if fields[1] in views:
            views[fields[1]]['macros'] += 1
            views[fields[1]]['power'] += internal + switching + leakage
    return views


def read_fixed(path):
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f'{path} is not understood: {error}')
    fixed = limits.get('power', {}).get('macro_mw')
    if not isinstance(fixed, dict) or not fixed:
        raise Failure(f'{path} has no [power] macro_mw')
    return {kind: float(value) * 1e-3 for kind, value in fixed.items()}


def read_figures(path):
    try:
        figures = json.loads(read_text(path))['figures']
        return {name: float(figures[name]) for name in ('power_mw', 'macro_power_mw')}
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f'{path} gives no power_mw and macro_power_mw: {error}')


def read_goals(path):
    try:
        config = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f'{path} is not understood: {error}')
    return {goal['figure']: float(goal['max']) for goal in config.get('goal', []) if 'max' in goal}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True, help='activity table')
    parser.add_argument('--instances', required=True, help="sign-off's power by instance")
    parser.add_argument('--limits', required=True, help='locked limits with [power] macro_mw')
    parser.add_argument('--report', required=True, help="the sign-off's report.json, for its power figures")
    parser.add_argument('--config', required=True, help='sign-off configuration with the power goals')
    parser.add_argument('--reserve', type=float, default=0.0,
                        help='mW kept free under the power goal with the input buses, for a later change')
    args = parser.parse_args()

    prediction = read_prediction(args.table)
    fixed = read_fixed(args.limits)
    types = sorted(set(prediction) | set(fixed))
    views = read_instances(args.instances, types)

    missing = [f'{args.table} has no {kind}' for kind in types if kind not in prediction]
    missing += [f'{args.limits} gives no fixed power for {kind}' for kind in types if kind not in fixed]
    missing += [f'{args.instances} has no {kind}' for kind in types if not views[kind]['macros']]
    if missing:
        raise Failure('\n'.join(missing))

    print(f'Macro power in mW: the activity table ({args.table}) against the views in the sign-off '
          f'({args.instances}),')
    print(f'and the fixed power per macro that the limits add for the static drop ({args.limits}).')
    print('The sign-off charges nothing for the internal power that the views give on the input buses, so the')
    print('comparison is made without them ("less buses"), and the buses are added to the power goals below.')
    print(f'{"type":19} {"macros":>6} {"predicted":>9} {"less buses":>10} {"views":>7} {"diff":>7} '
          f'{"fixed":>7} {"sign-off":>8}  result')
    failed = []
    rows = [(kind, prediction[kind], views[kind]) for kind in types]
    rows.append(('total', {name: sum(prediction[kind][name] for kind in types) for name in ('macros', 'total', 'buses')},
                 {name: sum(views[kind][name] for kind in types) for name in ('macros', 'power')}))
    for kind, predicted, seen in rows:
        if kind == 'total':
            added = sum(fixed[name] * views[name]['macros'] for name in types)
        else:
            added = fixed[kind] * seen['macros']
        charged = predicted['total'] - predicted['buses']
        difference = charged / seen['power'] - 1 if seen['power'] else float('inf')
        good = abs(difference) <= TOLERANCE and predicted['macros'] == seen['macros']
        if not good:
            failed.append(kind)
        print(f'{kind:19} {seen["macros"]:6} {predicted["total"] * 1e3:9.3f} '
              f'{(predicted["total"] - predicted["buses"]) * 1e3:10.3f} {seen["power"] * 1e3:7.3f} '
              f'{difference:+7.1%} {added * 1e3:7.3f} {(seen["power"] + added) * 1e3:8.3f}  {"PASS" if good else "FAIL"}')
        if predicted['macros'] != seen['macros']:
            print(f'  the table holds {predicted["macros"]} macros of {kind}, the sign-off {seen["macros"]}')

    # The power goals again, with the input buses that the sign-off leaves out
    figures = read_figures(args.report)
    goals = read_goals(args.config)
    buses = rows[-1][1]['buses'] * 1e3
    fixed_total = sum(fixed[name] * views[name]['macros'] for name in types) * 1e3
    full = {'power_mw': figures['power_mw'] + buses,
            'macro_view_power_mw': figures['macro_power_mw'] - fixed_total + buses}
    print(f'input buses by the views: {buses:.3f} mW')
    # The memory goal is set on the sign-off's own figure, so its bus term is shown only.
    for figure, value in full.items():
        if figure not in goals:
            raise Failure(f'{args.config} has no goal on {figure}')
        if figure == 'macro_view_power_mw':
            print(f'{figure} with the input buses: {value:.3f} mW (goal {goals[figure]:g} on the sign-off figure '
                  f'{value - buses:.3f})')
            continue
        bound = goals[figure] - (args.reserve if figure == 'power_mw' else 0.0)
        good = value <= bound + 1e-9
        if not good:
            failed.append(figure)
        kept = f', the goal {goals[figure]:g} less a reserve of {args.reserve:g}' if figure == 'power_mw' and args.reserve else ''
        print(f'{figure} with the input buses: {value:.3f} mW (at most {bound:g}{kept})  {"PASS" if good else "FAIL"}')

    if failed:
        print(f'macro power: FAIL: {", ".join(failed)}')
        sys.exit(1)
    print(f'macro power: PASS, every type within {TOLERANCE:.0%}, and the power goal met with the input buses')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'macro power: {failure}', file=sys.stderr)
        sys.exit(1)
