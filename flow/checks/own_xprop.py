import argparse
import os
from pathlib import Path

from check_support import (FAILED, ROOT, CheckError, build_dir, command_template, final_database, macro_models,
                           netlist_of, run_main, simulate, write_cell_models)

TESTBENCH = ROOT / 'flow/checks/own_xprop_tb.sv'


def rtl_files(file_list):
    path = ROOT / file_list
    if not path.exists():
        raise CheckError(f'missing file list {path}')
    files = [ROOT / line.strip() for line in path.read_text().splitlines() if line.strip()]
    return files + [ROOT / 'sim/ICGx1_ASAP7_75t_R.sv'] + macro_models()


def judge(name, code, log, log_path):
    for line in log.splitlines():
        if line.startswith(('ERROR', 'XPROP')) or line.endswith('times') or 'unknown samples' in line:
            print(f'  {line}')
    if 'XPROP PASS' in log and code == 0:
        print(f'{name}: no control output unknown after reset')
        return True
    if 'XPROP FAIL' in log:
        print(f'FAIL: {name}: unknown control outputs or a stalled port (see {log_path})')
        return False
    raise CheckError(f'{name}: the simulation ended without a verdict, exit {code} (see {log_path})')


def main():
    parser = argparse.ArgumentParser(description='four-state run: no control output unknown after reset')
    parser.add_argument('--rtl', help='file list of the RTL, or a single source file that replaces it')
    parser.add_argument('--netlist', help='gate-level netlist')
    parser.add_argument('--sim-rtl', help='command template of the RTL simulator (default: $SIM_RTL_RUN)')
    parser.add_argument('--sim-gates', help='command template of the gate-level simulator (default: $SIM_GATE_RUN)')
    parser.add_argument('--out')
    args = parser.parse_args()
    if not args.rtl and not args.netlist:
        args.rtl = os.environ.get('RTL_LIST', 'rtl/files.f')
        args.netlist = netlist_of(final_database(), build_dir() / 'own')
    if args.rtl:
        args.sim_rtl = args.sim_rtl or command_template('SIM_RTL_RUN')
    if args.netlist:
        args.sim_gates = args.sim_gates or command_template('SIM_GATE_RUN')
    args.out = args.out or build_dir() / 'own' / 'xprop'

    out = Path(args.out)
    passed = True
    if args.rtl:
        files = rtl_files(args.rtl) if args.rtl.endswith('.f') else [ROOT / args.rtl] + macro_models()
        log_path = out / 'xprop_rtl.log'
        code, log = simulate(args.sim_rtl, 'own_xprop_tb', files + [TESTBENCH], [], log_path)
        passed &= judge(f'RTL ({args.rtl})', code, log, log_path)
    if args.netlist:
        files = write_cell_models(out / 'cells') + [Path(args.netlist).resolve()] + macro_models()
        log_path = out / 'xprop_netlist.log'
        code, log = simulate(args.sim_gates, 'own_xprop_tb', files + [TESTBENCH], [], log_path)
        passed &= judge(f'netlist ({args.netlist})', code, log, log_path)
    if not passed:
        return FAILED
    print('PASS')
    return 0


if __name__ == '__main__':
    run_main(main)
