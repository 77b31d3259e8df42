#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ['rtl', 'tb', 'model', 'tests', 'sim', 'constraints', 'designs']
FILES = ['design.json', 'tools/synth.tcl']


def rebase(value, copy, prefix):
    """Points a path of a design description at the copy where the copy holds it."""
    if isinstance(value, list):
        return [rebase(item, copy, prefix) for item in value]
    if isinstance(value, str) and value and os.path.exists(os.path.join(copy, value)):
        return prefix + value
    return value


def main():
    parser = argparse.ArgumentParser(description="Writes the ECO build's copy of the sources: the frozen files with every ECO patch applied")
    parser.add_argument('copy', help='folder of the copy, relative to the project root')
    parser.add_argument('patches', nargs='*')
    arguments = parser.parse_args()

    work = arguments.copy.rstrip('/') + '.new'
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(work, folder), symlinks=False,
                        ignore=shutil.ignore_patterns('__pycache__', '*.pyc'))
    for name in FILES:
        os.makedirs(os.path.join(work, os.path.dirname(name)) or work, exist_ok=True)
        shutil.copy2(name, os.path.join(work, name))

    # PATCHES IN NAME ORDER
    for patch in sorted(arguments.patches):
        result = subprocess.run(['patch', '-p1', '--forward', '--batch', '--no-backup-if-mismatch', '-d', work,
                                 '-i', os.path.abspath(patch)], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            shutil.rmtree(work, ignore_errors=True)
            sys.exit(f'eco_sources: {patch} does not apply')

    # DESIGN DESCRIPTIONS
    # Sign-off and the benches run from the project root, so every source that the copy holds is
    # named by its path in the copy.
    prefix = arguments.copy.rstrip('/') + '/'
    descriptions = ['design.json'] + [os.path.join('designs', n) for n in sorted(os.listdir(os.path.join(work, 'designs')))]
    for name in descriptions:
        path = os.path.join(work, name)
        with open(path) as handle:
            design = json.load(handle)
        for key in ('files', 'inc', 'model', 'verilog'):
            if key in design:
                design[key] = rebase(design[key], work, prefix)
        if isinstance(design.get('bench'), dict):
            for key in ('files', 'inc', 'data'):
                if key in design['bench']:
                    design['bench'][key] = rebase(design['bench'][key], work, prefix)
        with open(path, 'w') as handle:
            json.dump(design, handle, indent=2)
            handle.write('\n')

    shutil.rmtree(arguments.copy, ignore_errors=True)
    os.rename(work, arguments.copy)


if __name__ == '__main__':
    main()
