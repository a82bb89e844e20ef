#!/usr/bin/env python3
"""Reset of a gate netlist from an unknown state"""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift as gate  # noqa: E402

ROOT = gate.ROOT

# Outputs of each level by clock
# control: never unknown at an edge after the release
# data: unknown only where its valid is low
# low_in_reset: low at every edge of the reset from the third on; the
# synchronizer takes the first edge and the output register the second
LEVELS = {
    'bpd_partition': {
        'control': {'core': ['syn_ready', 'cor_valid', 'cor_last', 'reg_ack', 'clk_req']},
        'data': {'core': [('cor_data', 'cor_valid'), ('reg_rdata', 'reg_ack')]},
        'low_in_reset': {},
        'reset_roots': [],
        'fault_flop': 'u_relay.active$_SDFFE_PP0P_',
    },
    'bpd_cluster': {
        'control': {'core': ['s_axis_syn_tready', 'm_axis_cor_tvalid', 'm_axis_cor_tlast'],
                    'ring': ['ring_out_valid']},
        'data': {'core': [('m_axis_cor_tdata', 'm_axis_cor_tvalid')],
                 'ring': [('ring_out_data', 'ring_out_valid')]},
        'low_in_reset': {'core': ['s_axis_syn_tready', 'm_axis_cor_tvalid'], 'ring': ['ring_out_valid']},
        'reset_roots': [r'u_reset_ctrl\.u_\w+\.sync\$'],
        'fault_flop': 'u_merger.pending[0]$_SDFF_PP0_',
    },
}
RESET_GRACE_EDGES = 2
RESET_PORTS = ('core_rst_n', 'ring_rst_n')


def reset_tree(netlist, root_patterns):
    """Nets that carry a reset through buffers and inverters, with the value
    each holds out of reset

    The ports are active low. A synchronizer register holds 1 out of reset,
    and its QN output the complement, since synthesis keeps each register's
    polarity."""
    inactive = {}
    for port in RESET_PORTS:
        if port in netlist.ports:
            inactive[port] = 1
    for instance in netlist.instances:
        if instance.cell.startswith(('DFF', 'SDF')) and any(re.search(pattern, instance.name)
                                                           for pattern in root_patterns):
            inactive[netlist.net_of(instance, 'QN')] = 0
    frontier = list(inactive)
    while frontier:
        net = frontier.pop()
        for kind, instance, pin in netlist.loads.get(net, []):
            if kind == 'assign' and instance not in inactive:
                inactive[instance] = inactive[net]
                frontier.append(instance)
            if kind != 'pin':
                continue
            cell_kind = netlist.library.kind.get(instance.cell)
            if cell_kind in ('buffer', 'inverter'):
                out = netlist.net_of(instance, 'Y')
                if out not in inactive:
                    inactive[out] = inactive[net] ^ (cell_kind == 'inverter')
                    frontier.append(out)
    return inactive


def reset_fault(netlist, flop_name, root_patterns):
    """Edits that tie off the reset of one register

    The gates from the register's D input back to the one that takes the
    reset are copied, and in the copy the reset pin is held at its inactive
    value, so other registers that share those gates keep their reset."""
    if flop_name not in netlist.by_name:
        raise SystemExit(f'error: no register {flop_name} in the netlist')
    tree = reset_tree(netlist, root_patterns)
    flop = netlist.by_name[flop_name]

    # Search the next-state logic breadth first for a reset pin
    start = netlist.net_of(flop, 'D')
    parent = {start: None}
    queue = [(start, 0)]
    found = None
    while queue and not found:
        net, depth = queue.pop(0)
        source = netlist.driver.get(net)
        if not source or source[0] != 'pin':
            continue
        instance = source[1]
        if instance.cell.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ICG')):
            continue
        for pin, bits in instance.pins.items():
            if netlist.library.direction(instance.cell, pin) != 'input' or not bits:
                continue
            if bits[0] in tree:
                found = (instance, pin, bits[0], net)
                break
            if depth < 3 and bits[0] not in parent:
                parent[bits[0]] = (net, instance, pin)
                queue.append((bits[0], depth + 1))
    if not found:
        raise SystemExit(f'error: no reset found in the next-state logic of {flop_name}')
    instance, pin, reset_net, net = found

    # Copy the gates on the path, the one with the reset pin first
    clones = []
    changes = {pin: f"1'b{tree[reset_net]}"}
    count = 0
    while True:
        source = netlist.driver[net][1]
        output = next(name for name in source.pins
                      if netlist.library.direction(source.cell, name) == 'output')
        new_net = f'reset_fault_net_{count}'
        changes[output] = new_net
        text = netlist.text[source.start:source.end]
        text = re.sub(r'^(\S+)\s+(\\\S+\s|\S+)', lambda match: f'{match.group(1)} reset_fault_{count} ', text)
        clones.append((new_net, gate.reconnect(text, changes)))
        count += 1
        if parent[net] is None:
            break
        net, consumer, consumer_pin = parent[net]
        changes = {consumer_pin: new_net}
    gate.say(f'fault: reset of {flop_name} tied off at {instance.cell} {instance.name} pin {pin} '
             f'(net {reset_net} held at {tree[reset_net]}), {len(clones)} gates copied')

    first = min(item.start for item in netlist.instances)
    declarations = ''.join(f' wire {new_net};\n' for new_net, _ in clones)
    instances = ''.join(f' {text}\n' for _, text in clones)
    return [(first, first, declarations + instances + ' '),
            gate.replace_pin(netlist, flop, 'D', clones[-1][0])]


def judge(level, samples):
    """Failures, passed checks and notes from the sampled outputs"""
    rules = LEVELS[level]
    failures = []
    passes = []
    notes = []
    for clock in sorted({sample['clock'] for sample in samples}):
        edges = [sample for sample in samples if sample['clock'] == clock]
        run = [sample for sample in edges if sample['phase'] == 'run']
        reset = [sample for sample in edges if sample['phase'] == 'reset']
        if not run:
            failures.append(f'{clock}: no edge sampled after the release')
            continue

        # Control outputs after the release
        for name in rules['control'].get(clock, []):
            bad = [sample['edge'] for sample in run if unknown(sample['values'][name])]
            if bad:
                failures.append(f'{name}: unknown at {len(bad)} of {len(run)} {clock} edges after the release, '
                                f'first at edge {bad[0]}')
            else:
                known = next((sample['edge'] for sample in edges if not unknown(sample['values'][name])), None)
                passes.append(f'{name}: known at all {len(run)} {clock} edges after the release '
                              f'(known from edge {known})')

        # Data outputs where their valid is high
        for name, valid in rules['data'].get(clock, []):
            qualified = [sample for sample in run if sample['values'][valid] == '1']
            bad = [sample['edge'] for sample in qualified if unknown(sample['values'][name])]
            loose = sum(1 for sample in run if unknown(sample['values'][name]))
            if bad:
                failures.append(f'{name}: unknown bits at {len(bad)} {clock} edges with {valid} high, '
                                f'first at edge {bad[0]}')
            elif qualified:
                passes.append(f'{name}: known at all {len(qualified)} edges with {valid} high '
                              f'(unknown bits at {loose} of {len(run)} edges after the release)')
            else:
                notes.append(f'{name}: not checked, {valid} never rose '
                             f'(unknown bits at {loose} of {len(run)} edges after the release)')

        # Outputs held low in reset
        for name in rules['low_in_reset'].get(clock, []):
            checked = reset[RESET_GRACE_EDGES:]
            bad = [sample['edge'] for sample in checked if sample['values'][name] != '0']
            if not checked:
                failures.append(f'{name}: no {clock} edge in reset past the first {RESET_GRACE_EDGES}')
            elif bad:
                failures.append(f'{name}: not low at {len(bad)} of {len(checked)} {clock} edges in reset, '
                                f'first at edge {bad[0]}')
            else:
                passes.append(f'{name}: low at {clock} edges {checked[0]["edge"]} to {checked[-1]["edge"]} in reset')

        # Scan outputs are not judged in functional mode
        if 'scan_out' in edges[0]['values']:
            loose = sum(1 for sample in run if unknown(sample['values']['scan_out']))
            notes.append(f'scan_out: not judged, unknown at {loose} of {len(run)} edges after the release')
    return failures, passes, notes


def unknown(value):
    return bool(set(value) - set('01'))


def main():
    parser = argparse.ArgumentParser(description='Reset a gate netlist from all-unknown and check its outputs')
    parser.add_argument('--level', required=True, choices=sorted(LEVELS))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--partition-netlist', help='netlist of bpd_partition, for the cluster')
    parser.add_argument('--kit-models', required=True, help="folder of the kit's cell models")
    parser.add_argument('--models', default=str(ROOT / 'tb/models'))
    parser.add_argument('--bench', default=str(ROOT / 'tb/gate/reset_x_tb.sv'))
    parser.add_argument('--work', required=True)
    parser.add_argument('--cycles', type=int, default=400, help='core cycles after the release')
    parser.add_argument('--data-x', action='store_true', help='leave data inputs unknown while their valid is low')
    parser.add_argument('--register-read', action='store_true', help='read the ID register after the release '
                        '(partition)')
    parser.add_argument('--fault', choices=['reset'], help="tie off one register's reset in a copy")
    parser.add_argument('--fault-flop', help='register for the fault')
    parser.add_argument('--timeout', type=int, default=1800)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rules = LEVELS[args.level]
    gate.say(f'reset: {args.level} from all-unknown, {args.cycles} core cycles after the release'
             f'{", data inputs unknown" if args.data_x else ""}')

    # Read the netlists and the models
    started = time.time()
    partition = None
    if args.level == 'bpd_cluster':
        if not args.partition_netlist:
            raise SystemExit('error: the cluster needs --partition-netlist')
        partition = gate.Netlist(args.partition_netlist)
    netlist = gate.Netlist(args.netlist)
    cells = netlist.cells() | (partition.cells() if partition else set())
    library, model_files = gate.build_library(args.kit_models, args.models, cells, work)
    gate.say(f'netlists: read in {time.time() - started:.0f} s')

    sources = []
    if partition:
        copy = work / 'bpd_partition.v'
        gate.simulation_copy(partition, copy)
        sources.append(str(copy))
    netlist.library = library
    netlist.modules = {'bpd_partition': partition.ports} if partition else {}
    netlist.connect(library, netlist.modules)

    # Put the fault into the copy
    edits = []
    if args.fault:
        edits = reset_fault(netlist, args.fault_flop or rules['fault_flop'], rules['reset_roots'])
    copy = work / f'{args.level}.v'
    gate.simulation_copy(netlist, copy, edits)
    sources.append(str(copy))

    # Simulate
    defines = [f'+define+RESET_RUN_CYCLES={args.cycles}']
    if args.level == 'bpd_cluster':
        defines.append('+define+LEVEL_CLUSTER')
    if args.data_x:
        defines.append('+define+DATA_X')
    if args.register_read:
        if args.level != 'bpd_partition':
            raise SystemExit('error: --register-read is for the partition')
        defines.append('+define+REGISTER_READ')
    log_path = work / 'simulation.log'
    gate.say(f'simulation: log {log_path}')
    code, seconds = gate.run_simulator('reset_x_tb', defines + [args.bench] + sources + model_files, str(work),
                                       log_path, args.timeout, 'reset:')
    gate.say(f'simulation: ended with {code} after {seconds:.0f} s')

    # Read the samples
    samples = []
    finished = False
    for line in log_path.read_text(errors='replace').splitlines():
        line = line.strip()
        match = re.match(r'^edge (core|ring) (\d+) (reset|run) (.*)$', line)
        if match:
            values = dict(item.split('=', 1) for item in match.group(4).split())
            samples.append({'clock': match.group(1), 'edge': int(match.group(2)), 'phase': match.group(3),
                            'values': {name: value.lower() for name, value in values.items()}})
        elif line == 'reset: done':
            finished = True
    run_edges = sum(1 for sample in samples if sample['clock'] == 'core' and sample['phase'] == 'run')
    if code != 0 or not finished or run_edges < args.cycles:
        gate.say(f'FAIL simulation: exit {code}, {"finished" if finished else "did not finish"}, '
                 f'{run_edges} core edges sampled after the release')
        gate.say('reset: FAIL')
        return 1

    failures, passes, notes = judge(args.level, samples)
    for line in passes:
        gate.say(f'pass {line}')
    for line in notes:
        gate.say(f'note {line}')
    for line in failures:
        gate.say(f'FAIL {line}')
    if failures:
        gate.say(f'reset: FAIL, {len(failures)} of {len(failures) + len(passes)} checks')
        return 1
    gate.say(f'reset: pass, {len(passes)} checks')
    return 0


if __name__ == '__main__':
    sys.exit(main())
