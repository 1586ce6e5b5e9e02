#!/usr/bin/env python3
"""The surroundings of a level's worst static IR drop, from sign-off's ir folder.

Reads NET.voltage.csv (each cell's supply pin and its voltage) and NET.tcl (the instance powers
that sign-off gave the solver). Prints the worst pin, the drop along its rail in 10 um bins, and
the cells on that rail within the window, by power. A rail is the pins within 1.2 um of the
worst pin's height, which takes in the rows on both sides of one followpin.

    python3 scripts/ir_hotspot.py build/signoff/saft_focus/ir VDD [--window 150] [--count 12]
"""
import argparse
import csv
import os
import re
import sys


def read_powers(tcl_path):
    with open(tcl_path) as handle:
        text = handle.read()
    found = re.search(r'^set ::so::watts \[list (.*)\]$', text, re.M)
    if not found:
        sys.exit(f'ir_hotspot: no instance powers (::so::watts) in {tcl_path}')
    words = re.findall(r'"([^"]*)"', found.group(1))
    if len(words) % 2:
        sys.exit(f'ir_hotspot: odd number of words in the powers of {tcl_path}')
    return {name: float(watts) for name, watts in zip(words[0::2], words[1::2])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('net')
    parser.add_argument('--window', type=float, default=150.0)
    parser.add_argument('--count', type=int, default=12)
    args = parser.parse_args()

    voltage_path = os.path.join(args.folder, f'{args.net}.voltage.csv')
    tcl_path = os.path.join(args.folder, f'{args.net}.tcl')
    powers = read_powers(tcl_path)
    pins = []
    with open(voltage_path) as handle:
        for row in csv.DictReader(handle):
            pins.append((row['Instance'].replace('\\', ''), float(row['X location']),
                         float(row['Y location']), float(row['Voltage'])))
    if not pins:
        sys.exit(f'ir_hotspot: no pins in {voltage_path}')
    ground = args.net.upper().startswith('VSS')
    supply = 0.0 if ground else max(pin[3] for pin in pins)

    def drop(volts):
        return (volts - supply) if ground else (supply - volts)

    worst = max(pins, key=lambda pin: drop(pin[3]))
    name, x, y, volts = worst
    print(f'{args.net}: worst drop {drop(volts) * 1000:.3f} mV at {name} ({x:.2f}, {y:.2f}), '
          f'{len(pins)} pins')
    rail = [pin for pin in pins if abs(pin[2] - y) < 1.2 and abs(pin[1] - x) <= args.window]

    bins = {}
    for pin in rail:
        key = int(pin[1] // 10) * 10
        bins[key] = max(bins.get(key, 0.0), drop(pin[3]))
    print(f'rail at y {y:.2f} um, x {x - args.window:.0f} to {x + args.window:.0f} um, '
          'largest drop in each 10 um (mV):')
    keys = sorted(bins)
    for start in range(0, len(keys), 8):
        print('  ' + '  '.join(f'{key:5d}: {bins[key] * 1000:5.2f}' for key in keys[start:start + 8]))

    missing = [pin[0] for pin in rail if pin[0] not in powers]
    total = sum(powers.get(pin[0], 0.0) for pin in rail)
    print(f'{len(rail)} cells on the rail in the window, {total * 1000:.4f} mW together'
          f' ({len(missing)} with no power given)')
    for pin in sorted(rail, key=lambda pin: -powers.get(pin[0], 0.0))[:args.count]:
        print(f'  {powers.get(pin[0], 0.0) * 1e6:9.2f} uW  {drop(pin[3]) * 1000:6.3f} mV  '
              f'({pin[1]:8.2f}, {pin[2]:7.2f})  {pin[0]}')


if __name__ == '__main__':
    main()
