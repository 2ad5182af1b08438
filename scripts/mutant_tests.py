#!/usr/bin/env python3
"""Directed tests for mutants that survive sign-off's draw.

Each folder under tests/cases/mutants/ holds a case.json and the patches of
its mutants. case.json names a self-checking bench, the RTL it compiles, and
the mutants that the bench must catch:

    {"bench": "tb/unit/ksf_reg_counter_tb.v", "top": "ksf_reg_counter_tb",
     "sources": ["rtl/ksf_reg_counter.v"], "args": [], "timeout": 120,
     "mutants": [{"patch": "saturate.patch", "survivor": "what it changes"}]}

Files under "models" (kit cell models, environment variables expanded)
are compiled as they lie and never patched. The bench must end with the
line TEST PASS on the unchanged RTL, and print TEST FAIL once each patch is
applied to a copy of the sources. A bench that
does not compile, does not end within its time-out, or prints neither line
fails the run, as does a patch that does not apply or changes nothing.
Results go to build/mutant_tests/results.txt; the exit status is 0 only if
every case passed on the RTL and caught every one of its mutants.
"""
import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def verdict(log):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    lines = [line for line in lines if not line.startswith('$finish') and 'finish called' not in line
             and not line.startswith('VCD info')]
    if 'TEST FAIL' in lines:
        return 'fail'
    if lines and lines[-1] == 'TEST PASS':
        return 'pass'
    return None


def models(case):
    paths = [pathlib.Path(os.path.expandvars(path)) for path in case.get('models', [])]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise FileNotFoundError(f'no model file {", ".join(missing)}')
    return paths


def simulate(case, sources, work, label):
    work.mkdir(parents=True, exist_ok=True)
    vvp = work / 'sim.vvp'
    cmd = ['iverilog', '-g2012', '-s', case['top'], '-o', str(vvp)]
    cmd += [str(ROOT / case['bench'])] + [str(s) for s in sources] + [str(m) for m in models(case)]
    build = subprocess.run(cmd, capture_output=True, text=True, cwd=work)
    (work / 'build.log').write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        return 'error', f'{label}: does not compile, see {work}/build.log'
    try:
        run = subprocess.run(['vvp', '-n', str(vvp)] + case.get('args', []), capture_output=True,
                             text=True, cwd=work, timeout=case.get('timeout', 120))
    except subprocess.TimeoutExpired:
        return 'error', f'{label}: no end within {case.get("timeout", 120)} s'
    log = run.stdout + run.stderr
    (work / 'sim.log').write_text(log)
    result = verdict(log)
    if result is None:
        return 'error', f'{label}: neither TEST PASS nor TEST FAIL, see {work}/sim.log'
    if result == 'pass' and run.returncode != 0:
        return 'error', f'{label}: TEST PASS with exit status {run.returncode}'
    return result, f'{label}: TEST {result.upper()}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--cases', default=str(ROOT / 'tests/cases/mutants'))
    parser.add_argument('--out', default=str(ROOT / 'build/mutant_tests'))
    parser.add_argument('names', nargs='*', help='cases to run (default: every case)')
    args = parser.parse_args()
    for tool in ('iverilog', 'vvp', 'patch'):
        if shutil.which(tool) is None:
            print(f'ERROR {tool} is not installed')
            return 1
    cases_dir = pathlib.Path(args.cases)
    # only a folder that this script made is emptied
    out = pathlib.Path(args.out).resolve()
    marker = out / '.mutant_tests'
    if out.exists() and any(out.iterdir()) and not marker.exists():
        print(f'ERROR {out} holds files that this script did not write')
        return 1
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    marker.touch()
    folders = sorted(p for p in cases_dir.iterdir() if p.is_dir())
    if args.names:
        folders = [p for p in folders if p.name in args.names]
        missing = set(args.names) - {p.name for p in folders}
        if missing:
            print(f'ERROR no case {", ".join(sorted(missing))}')
            return 1
    if not folders:
        print(f'ERROR no case in {cases_dir}')
        return 1
    lines = []
    bad = 0
    caught = 0
    total = 0
    for folder in folders:
        if not (folder / 'case.json').exists() and (folder / 'proof' / 'run_proof.sh').exists():
            lines.append(f'PROOF {folder.name}: no bench, its mutant is proved by make mutant-proofs')
            continue
        try:
            case = json.loads((folder / 'case.json').read_text())
        except (OSError, ValueError) as error:
            lines.append(f'ERROR {folder.name}: case.json cannot be read: {error}')
            bad += 1
            continue
        if not case.get('mutants'):
            lines.append(f'ERROR {folder.name}: no mutant listed')
            bad += 1
            continue
        outside = [s for s in case['sources'] if pathlib.Path(s).is_absolute() or '..' in pathlib.Path(s).parts]
        if outside:
            lines.append(f'ERROR {folder.name}: sources outside the repository: {", ".join(outside)} (list them as models)')
            bad += 1
            continue
        try:
            models(case)
        except FileNotFoundError as error:
            lines.append(f'ERROR {folder.name}: {error}')
            bad += 1
            continue
        sources = [ROOT / s for s in case['sources']]
        result, text = simulate(case, sources, out / folder.name / 'rtl', f'{folder.name} on the RTL')
        if result != 'pass':
            lines.append(f'ERROR {text}' if result == 'error' else f'FAIL {text}, expected TEST PASS')
            bad += 1
            continue
        lines.append(f'PASS {text}')
        for mutant in case['mutants']:
            total += 1
            name = pathlib.Path(mutant['patch']).stem
            work = out / folder.name / name
            tree = work / 'src'
            for source in case['sources']:
                target = tree / source
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(ROOT / source, target)
            patched = subprocess.run(['patch', '-p1', '-s', '-d', str(tree), '-i', str(folder / mutant['patch'])],
                                     capture_output=True, text=True)
            label = f'{folder.name}, mutant {name} ({mutant["survivor"]})'
            if patched.returncode != 0:
                lines.append(f'ERROR {label}: the patch does not apply: {patched.stdout.strip()} {patched.stderr.strip()}')
                bad += 1
                continue
            if all((tree / s).read_bytes() == (ROOT / s).read_bytes() for s in case['sources']):
                lines.append(f'ERROR {label}: the patch changes nothing')
                bad += 1
                continue
            result, text = simulate(case, [tree / s for s in case['sources']], work, label)
            if result == 'fail':
                lines.append(f'CAUGHT {text}')
                caught += 1
            elif result == 'pass':
                lines.append(f'SURVIVED {text}')
                bad += 1
            else:
                lines.append(f'ERROR {text}')
                bad += 1
    lines.append(f'{len(folders)} cases, {caught} of {total} mutants caught, {bad} failures')
    (out / 'results.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 0 if bad == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
