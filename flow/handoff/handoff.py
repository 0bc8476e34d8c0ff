#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff.py  Result files, manifest and check of a hand-off set
# ------------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.getcwd()
digests = {}


def sha256(path):
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, 'rb') as file:
            for block in iter(lambda: file.read(1 << 20), b''):
                digest.update(block)
        digests[path] = digest.hexdigest()
    return digests[path]


def read_lines(path):
    with open(path, errors='replace') as file:
        return file.read().splitlines()


def run_id(flow, level):
    return sha256(os.path.join(flow, level, 'final', 'inputs.sha256'))


def write_file(path, lines):
    with open(path + '.new', 'w') as file:
        file.write('\n'.join(lines) + '\n')
    os.replace(path + '.new', path)


def columns(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]) - 1)]
    return ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)) + '  ' + row[-1] for row in rows]


# ------------------------------------------------------------------------------
# Result file
# ------------------------------------------------------------------------------

def result(args):
    problems = []
    for path in [args.log] + [path for path, _ in args.mention] + ([args.status] if args.status else []):
        if not os.path.isfile(path):
            problems.append(f'cannot read {path}')
    if problems:
        return report(args.out, problems)

    lines = read_lines(args.log)
    if args.keep:
        kept = [line.replace(ROOT + '/', '') for line in lines if re.search(args.keep, line)]
    else:
        kept = lines

    if args.status:
        status = ' '.join(read_lines(args.status)).strip()
        if status != '0':
            problems.append(f'{args.status} gives exit {status or "none"}')
    for path, text in args.mention:
        if text not in '\n'.join(read_lines(path)):
            problems.append(f'{path} does not name {text}')
    for pattern in args.expect:
        if not any(re.search(pattern, line) for line in kept):
            problems.append(f'no line matching "{pattern}" in {args.log}')
    for pattern in args.reject:
        problems += [f'{args.log}: {line}' for line in kept if re.search(pattern, line)][:4]
    if problems:
        return report(args.out, problems)

    if args.keep:
        kept = [f'# {args.title}', f'# from {args.log}'] + kept
    write_file(args.out, kept)
    return 0


def report(out, problems):
    for problem in problems:
        print(f'handoff: {os.path.basename(out)}: {problem}')
    return 1


# ------------------------------------------------------------------------------
# Stamps and manifest
# ------------------------------------------------------------------------------

# A stamp is written by the recipe that writes its file, so a file changed
# later by other means keeps the checksum it was built with.
def stamp(args):
    commit = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
    tree = 'dirty' if changes.strip() else 'clean'
    runs = ','.join(f'{level}:{run_id(args.flow, level)}' for level in args.levels)

    os.makedirs(args.stamps, exist_ok=True)
    for path in args.files:
        name = os.path.basename(path)
        lines = [f'file {name} {sha256(path)} {commit} {tree} {runs}']
        lines += [f'source {name} {source} {sha256(source)}' for source in args.sources]
        write_file(os.path.join(args.stamps, name), lines)
    return 0


def manifest(args):
    files, sources, problems = [], [], []
    for path in args.files:
        name = os.path.basename(path)
        stamp_path = os.path.join(args.stamps, name)
        if not os.path.isfile(stamp_path):
            problems.append(f'no stamp in {args.stamps}, remove {path} so that it is built again')
            continue
        for line in read_lines(stamp_path):
            fields = line.split()
            (files if fields[0] == 'file' else sources).append(fields)
    if problems:
        return report(args.out, problems)

    lines = [f'# Hand-off set of {args.level}',
             '# file    name, sha256, commit, tree, runs of the flow',
             '# source  name, source, sha256 when the file was built']
    lines += columns(files) + columns(sources)
    write_file(args.out, lines)
    return 0


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    manifest_path = os.path.join(args.set, args.manifest)
    if not os.path.isfile(manifest_path):
        print(f'FAIL  {args.manifest}  missing')
        print(f'handoff-check: {args.level} FAIL, no manifest in {args.set}')
        return 1

    files, sources = {}, {}
    for line in read_lines(manifest_path):
        fields = line.split()
        if fields and fields[0] == 'file':
            files[fields[1]] = fields[2:]
        elif fields and fields[0] == 'source':
            sources.setdefault(fields[1], []).append(fields[2:])

    problems = []
    present = set(os.listdir(args.set)) - {args.manifest}
    problems += [(name, 'not in the manifest') for name in sorted(present - set(files))]

    for name, (digest, commit, tree, runs) in files.items():
        path = os.path.join(args.set, name)
        if not os.path.isfile(path):
            problems.append((name, 'missing'))
            continue
        if sha256(path) != digest:
            problems.append((name, f'sha256 {sha256(path)[:16]}, the manifest has {digest[:16]}'))

        for run in runs.split(','):
            level, recorded = run.split(':')
            current = run_id(args.flow, level)
            if current != recorded:
                problems.append((name, f'built from {level} run {recorded[:16]}, the final stage is now at {current[:16]}'))

        for source, source_digest in sources.get(name, []):
            if not os.path.isfile(source):
                problems.append((name, f'source {source} is missing'))
            elif os.path.getmtime(source) > os.path.getmtime(path):
                problems.append((name, f'older than its source {source}'))
            elif sha256(source) != source_digest:
                problems.append((name, f'source {source} changed since the file was built'))

    for name, problem in problems:
        print(f'FAIL  {name}  {problem}')

    builds, runs = set(), set()
    for _, commit, tree, file_runs in files.values():
        builds.add(f'{commit[:7]} ({tree})')
        runs.update(run.replace(':', ' ')[:len(run.split(':')[0]) + 13] for run in file_runs.split(','))
    if problems:
        failing = len({name for name, _ in problems})
        print(f'handoff-check: {args.level} FAIL, {failing} of {len(files)} files, manifest {manifest_path}')
        return 1
    print(f'handoff-check: {args.level} PASS, {len(files)} files match {manifest_path}, '
          f'commit {", ".join(sorted(builds))}, run {", ".join(sorted(runs))}')
    return 0


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)

command = commands.add_parser('result')
command.add_argument('out')
command.add_argument('--log', required=True)
command.add_argument('--keep', help='lines kept from the log, all of them when not given')
command.add_argument('--title', default='')
command.add_argument('--status')
command.add_argument('--expect', action='append', default=[])
command.add_argument('--reject', action='append', default=[])
command.add_argument('--mention', action='append', nargs=2, default=[], metavar=('FILE', 'TEXT'))
command.set_defaults(run=result)

command = commands.add_parser('stamp')
command.add_argument('files', nargs='+')
command.add_argument('--stamps', required=True)
command.add_argument('--flow', required=True)
command.add_argument('--levels', nargs='+', required=True)
command.add_argument('--sources', nargs='*', default=[])
command.set_defaults(run=stamp)

command = commands.add_parser('manifest')
command.add_argument('files', nargs='+')
command.add_argument('--out', required=True)
command.add_argument('--stamps', required=True)
command.add_argument('--level', required=True)
command.set_defaults(run=manifest)

command = commands.add_parser('check')
command.add_argument('--set', required=True)
command.add_argument('--manifest', required=True)
command.add_argument('--flow', required=True)
command.add_argument('--level', required=True)
command.set_defaults(run=check)

arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
