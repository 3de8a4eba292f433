#!/usr/bin/env python3
import concurrent.futures
import os
import re
import subprocess
import sys

arguments = sys.argv[1:]
requested = []
if arguments and arguments[0].startswith('--orders='):
    requested = arguments.pop(0).split('=', 1)[1].split(',')
if len(arguments) < 3:
    raise SystemExit('usage: reset_xsim.py [--orders=NAME,...] WORK_DIR NETLIST MODEL...')
work, netlist, models = arguments[0], arguments[1], arguments[2:]
timeout = int(os.environ.get('CHECK_TIMEOUT', '1800'))

# clocks, and the edges from a reset port to its logic (Murex-DMA interface specification, section Resets)
clocks = {'clk': {'reset': 'rst_n', 'half_period': 0.625, 'start': 0.0, 'length': 32, 'stages': 4},
          'ring_clk': {'reset': 'ring_rst_n', 'half_period': 2.5, 'start': 1.1, 'length': 8, 'stages': 3}}

# Power-up orders as the low time of each reset port in ns, each at its minimum length or longer. A port
# is high before its reset, with the logic behind it unknown. Every edge falls off the clock edges.
orders = {
    'together': {'rst_n': (0.0, 40.3), 'ring_rst_n': (0.0, 40.3)},
    'ring_then_core': {'rst_n': (100.3, 140.3), 'ring_rst_n': (0.0, 40.3)},
    'ring_leads': {'rst_n': (20.3, 60.3), 'ring_rst_n': (0.0, 40.3)},
    'ring_encloses': {'rst_n': (20.3, 60.3), 'ring_rst_n': (0.0, 80.3)},
    # The ring reset is asserted four ring_clk cycles before rst_n is released (Murex-DMA integration notes,
    # section Resets) and 10 ps after a ring_clk edge, the latest that these clock phases allow. It then
    # reaches the bridge request 5.8 ns before the core side first samples it.
    'core_leads': {'rst_n': (0.0, 43.61), 'ring_rst_n': (23.61, 63.61)},
    'core_encloses': {'rst_n': (0.0, 80.3), 'ring_rst_n': (20.3, 60.3)},
    'core_then_ring': {'rst_n': (0.0, 40.3), 'ring_rst_n': (45.3, 85.3)},
}
# the core side then samples ring-side registers that no reset has made known, so the order is not allowed
disallowed = ['core_then_ring']
jobs = 3


def fail(message):
    print(f'reset_xsim: FAIL {message}')
    sys.exit(1)


unknown_orders = [name for name in requested if name not in orders]
if unknown_orders:
    fail(f'unknown orders {", ".join(unknown_orders)}, known: {", ".join(orders)}')
selected = requested or [name for name in orders if name not in disallowed]

# ring accesses in order: address, write data or None for a read, read data expected
ring_accesses = [(0x0040, 0x00003210, None),
                 (0x0000, None, 0x4D440104),
                 (0x0040, 0x00000123, None),
                 (0x0040, None, 0x00000123)]
status_done = 0x01
status_busy = 0x02
status_reset = 0x03
busy_repeats = 8
# a header that reaches the node at one of the first three ring_clk edges after the core reset ends may get the reset status
reset_status_edges = 3
frame_gap = 2
tail = 100
run_limit = 20000.0

# ports of the netlist
ports = {}
in_top = False
try:
    with open(netlist) as handle:
        for line in handle:
            if re.match(r'\s*module\s+murex_dma\b', line):
                in_top = True
            elif in_top and re.match(r'\s*endmodule', line):
                break
            declaration = re.match(r'\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;', line)
            if in_top and declaration:
                direction, high, low, name = declaration.groups()
                ports[name] = (direction, int(high or 0) - int(low or 0) + 1)
except OSError as error:
    fail(f'netlist not read: {error}')
if not all(name in ports for name in ('clk', 'ring_clk', 'rst_n', 'ring_rst_n', 'scan_en', 'ring_in_frame', 'ring_in_data')):
    fail(f'{netlist}: clocks, resets, scan_en or ring inputs not found among {len(ports)} ports')

# outputs by kind
# AXI payload may be unknown while its valid is low. scan_out carries the last flip-flop of a chain,
# which is data in functional mode.
controls = {}
payloads = {}
excluded = []
for name, (direction, width) in ports.items():
    if direction != 'output':
        continue
    payload = re.fullmatch(r'(m\d+_axi_)(aw|ar|w)(\w+)', name)
    if re.fullmatch(r'm\d+_axi_\w*(valid|ready)|irq_done|irq_error', name):
        controls[name] = 'clk'
    elif name in ('ring_out_frame', 'ring_out_data'):
        controls[name] = 'ring_clk'
    elif payload and f'{payload.group(1)}{payload.group(2)}valid' in ports:
        payloads[name] = payload.group(1) + payload.group(2) + 'valid'
    elif name == 'scan_out':
        excluded.append(name)
    else:
        fail(f'output {name} is neither a control nor an AXI payload')
if not controls:
    fail('no control outputs found')
if any(domain not in controls.values() for domain in clocks):
    fail('a clock domain has no control output')
# no event is given, so these stay 0
quiet = [name for name in controls if re.fullmatch(r'm\d+_axi_\w*valid|irq_done|irq_error', name)]

# frames as the ring master sends them (Murex-DMA interface specification, section Frames)
frames = []
for address, write_data, read_data in ring_accesses:
    header = 0x40 if write_data is not None else 0x00
    data = write_data or 0
    frames.append([header, address & 0xFF, address >> 8] + [(data >> (8 * k)) & 0xFF for k in range(4)] + [0] * 13)

# testbench
bench = ['`timescale 1ns/1ps', 'module reset_xsim_tb;']
for name, (direction, width) in ports.items():
    kind = 'reg' if direction == 'input' else 'wire'
    bench.append(f'  {kind} [{width - 1}:0] {name};')
bench.append('  murex_dma dut (' + ', '.join(f'.{name}({name})' for name in ports) + ');')
bench += ['  integer core_assert;', '  integer core_release;', '  integer ring_assert;', '  integer ring_release;',
          '  real core_end;', '  real ring_end;', '  reg core_running;', '  reg ring_running;',
          f'  reg [159:0] frames [0:{len(frames) - 1}];', '  reg [159:0] current;', '  reg [19:0] answer_frame;',
          '  reg [159:0] answer;', '  integer access;', '  integer attempt;', '  integer position;', '  real sent;',
          '  reg again;']
for clock, entry in clocks.items():
    bench.append('  initial begin')
    bench.append(f'    {clock} = 0;')
    bench.append(f'    #{entry["start"]};')
    bench.append(f'    forever #{entry["half_period"]} {clock} = ~{clock};')
    bench.append('  end')

# inputs, then the resets of the order given as plusargs in ps
bench.append('  initial begin')
for name, (direction, width) in ports.items():
    if direction == 'input' and name not in clocks and name not in ('rst_n', 'ring_rst_n'):
        value = 1 if re.fullmatch(r'm\d+_axi_(ar|aw|w)ready', name) else 0
        bench.append(f'    {name} = {value};')
for index, frame in enumerate(frames):
    bench.append(f'    frames[{index}] = 160\'h{"".join(f"{byte:02x}" for byte in reversed(frame))};')
bench.append('    core_running = 0;')
bench.append('    ring_running = 0;')
bench.append('    if (!$value$plusargs("core_assert=%d", core_assert) || !$value$plusargs("core_release=%d", core_release)')
bench.append('        || !$value$plusargs("ring_assert=%d", ring_assert) || !$value$plusargs("ring_release=%d", ring_release)) begin')
bench.append('      $display("plusargs missing");')
bench.append('      $finish;')
bench.append('    end')
bench.append('    rst_n = core_assert > 0;')
bench.append('    ring_rst_n = ring_assert > 0;')
bench.append('    fork')
for clock, entry in clocks.items():
    prefix = 'core' if clock == 'clk' else 'ring'
    bench.append('      begin')
    bench.append(f'        #({prefix}_assert / 1000.0) {entry["reset"]} = 0;')
    bench.append(f'        #(({prefix}_release - {prefix}_assert) / 1000.0) {entry["reset"]} = 1;')
    bench.append(f'        repeat ({entry["stages"] + 1}) @(posedge {clock});')
    bench.append(f'        {prefix}_end = $realtime;')
    bench.append(f'        {prefix}_running = 1;')
    bench.append(f'        $display("reset {clock} end %.3f", {prefix}_end);')
    bench.append('      end')
bench.append('    join')

# ring master: repeat on busy, and on the reset status shortly after the core reset
ring_half = clocks['ring_clk']['half_period']
bench.append(f'    for (access = 0; access < {len(frames)}; access = access + 1) begin')
bench.append('      current = frames[access];')
bench.append('      attempt = 0;')
bench.append('      again = 1;')
bench.append('      while (again) begin')
bench.append('        for (position = 0; position <= 20; position = position + 1) begin')
bench.append('          @(negedge ring_clk);')
bench.append('          if (position == 0) sent = $realtime;')
bench.append('          if (position > 0) begin')
bench.append('            answer_frame[position - 1] = ring_out_frame;')
bench.append('            answer[8 * (position - 1) +: 8] = ring_out_data;')
bench.append('          end')
bench.append('          ring_in_frame = position < 20;')
bench.append('          ring_in_data = position < 20 ? current[8 * position +: 8] : 8\'d0;')
bench.append('        end')
bench.append('        $display("frame %0d %0d %.3f %b %h", access, attempt, sent, answer_frame, answer);')
bench.append('        attempt = attempt + 1;')
bench.append(f'        again = (answer[127:120] === 8\'h{status_busy:02x} && attempt <= {busy_repeats})')
bench.append(f'            || (answer[127:120] === 8\'h{status_reset:02x} && sent + {ring_half} <= core_end + {reset_status_edges * 2 * ring_half});')
bench.append(f'        repeat ({frame_gap}) @(negedge ring_clk);')
bench.append('      end')
bench.append('    end')
bench.append(f'    repeat ({tail}) @(negedge ring_clk);')
bench.append('    $display("end %.3f", $realtime);')
bench.append('    $finish;')
bench.append('  end')

# outputs in the first cycle, then in every cycle from the end of the reset of their clock
columns = {}
for clock in clocks:
    watched = [name for name, domain in controls.items() if domain == clock]
    if clock == 'clk':
        watched += list(payloads)
    columns[clock] = watched
    prefix = 'core' if clock == 'clk' else 'ring'
    bench.append('  initial begin')
    bench.append(f'    @(negedge {clock});')
    for name in watched:
        bench.append(f'    $display("start {clock} {name} %b", {name});')
    bench.append(f'    wait ({prefix}_running);')
    bench.append('    forever begin')
    bench.append(f'      @(negedge {clock});')
    bench.append(f'      $display("sample {clock} %.3f' + ' %b' * len(watched) + f'", $realtime, {", ".join(watched)});')
    bench.append('    end')
    bench.append('  end')
bench.append('  initial begin')
bench.append(f'    #{run_limit};')
bench.append('    $display("time limit %.3f", $realtime);')
bench.append('    $finish;')
bench.append('  end')
bench.append('endmodule')
os.makedirs(work, exist_ok=True)
with open(f'{work}/reset_xsim_tb.v', 'w') as handle:
    handle.write('\n'.join(bench) + '\n')

# compile once, then simulate the orders side by side
try:
    compiled = subprocess.run(['iverilog', '-g2012', '-o', f'{work}/reset_xsim.vvp', f'{work}/reset_xsim_tb.v', netlist] + models,
                              capture_output=True, text=True, timeout=timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f'iverilog did not run: {error}')
if compiled.returncode != 0:
    fail(f'iverilog failed: {compiled.stderr.strip()[-2000:]}')


def simulate(order):
    plusargs = [f'+core_assert={round(orders[order]["rst_n"][0] * 1000)}', f'+core_release={round(orders[order]["rst_n"][1] * 1000)}',
                f'+ring_assert={round(orders[order]["ring_rst_n"][0] * 1000)}', f'+ring_release={round(orders[order]["ring_rst_n"][1] * 1000)}']
    try:
        run = subprocess.run(['vvp', '-n', f'{work}/reset_xsim.vvp'] + plusargs, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    with open(f'{work}/{order}.log', 'w') as handle:
        handle.write(run.stdout + run.stderr)
    return run, None


with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
    runs = dict(zip(selected, pool.map(simulate, selected)))


def known(value):
    return not re.search('[xzXZ]', value)


def hexadecimal(value):
    return int(value, 16) if known(value) else None


# judge each order
problems = {}
for order in selected:
    run, error = runs[order]
    if run is None:
        fail(f'simulation of order {order} did not run: {error}')
    if run.returncode != 0 or not re.search(r'^end ', run.stdout, re.M):
        fail(f'simulation of order {order} incomplete, see {work}/{order}.log')
    ends = {}
    start = {}
    samples = {clock: [] for clock in clocks}
    answers = []
    for line in run.stdout.splitlines():
        if match := re.fullmatch(r'reset (\w+) end ([\d.]+)', line):
            ends[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r'start (\w+) (\w+) ([01xz]+)', line):
            start[match.group(2)] = match.group(3)
        elif match := re.fullmatch(r'sample (\w+) ([\d.]+)((?: [01xz]+)+)', line):
            values = match.group(3).split()
            if match.group(1) not in clocks or len(values) != len(columns[match.group(1)]):
                fail(f'unparsed simulation line in order {order}: {line[:200]}')
            samples[match.group(1)].append((float(match.group(2)), dict(zip(columns[match.group(1)], values))))
        elif match := re.fullmatch(r'frame (\d+) (\d+) ([\d.]+) ([01xz]{20}) ([0-9a-fxzXZ]{40})', line):
            answers.append((int(match.group(1)), int(match.group(2)), float(match.group(3)), match.group(4), match.group(5)))
        elif re.match(r'(reset|start|sample|frame|end|time limit|plusargs) ', line) and not line.startswith('end '):
            fail(f'unparsed simulation line in order {order}: {line[:200]}')
    finish = float(re.search(r'^end ([\d.]+)', run.stdout, re.M).group(1))
    if set(ends) != set(clocks):
        fail(f'order {order}: reset ends seen for {", ".join(ends) or "no clock"}')
    found = problems[order] = {'unknown': set(), 'raised': set(), 'answers': 0}

    # Every output comes from a register, so the controls start unknown. If none does, the models or the
    # bench initialize state and a missing reset would not show.
    start_unknown = sum(len(re.findall('[xz]', start.get(name, ''))) for name in controls)
    if start_unknown == 0:
        fail(f'order {order}: no control output is unknown in the first cycle, so the start state is not unknown')

    # every cycle from the end of each reset to the end of the run
    for clock, entry in clocks.items():
        period = 2 * entry['half_period']
        times = [time for time, values in samples[clock]]
        if not times or times[0] - ends[clock] > period or finish - times[-1] > period \
                or any(abs(later - earlier - period) > 0.01 for earlier, later in zip(times, times[1:])):
            fail(f'order {order}: {clock} samples do not cover {ends[clock]:.3f} to {finish:.3f} ns')
        for name in columns[clock]:
            if name not in controls:
                continue
            bad = [(time, values[name]) for time, values in samples[clock] if not known(values[name])]
            if bad:
                found['unknown'].add(name)
                print(f'reset_xsim: {order}: {name} unknown in {len(bad)} of {len(times)} cycles, first {bad[0][1]} at {bad[0][0]:.3f} ns')
            if name in quiet:
                raised = [(time, values[name]) for time, values in samples[clock] if known(values[name]) and int(values[name], 2)]
                if raised:
                    found['raised'].add(name)
                    print(f'reset_xsim: {order}: {name} raised in {len(raised)} cycles, first {raised[0][1]} at {raised[0][0]:.3f} ns')
    payload_unknown = 0
    for name, valid in payloads.items():
        for time, values in samples['clk']:
            if not known(values[name]) and values[valid] != '0':
                found['unknown'].add(name)
                print(f'reset_xsim: {order}: {name} unknown while {valid} is {values[valid]} at {time:.3f} ns')
                break
            payload_unknown += values[name].count('x') + values[name].count('z')

    # answers: each byte as sent but for the taken bit, the status and the read data
    frames_sent = busy = reset = 0
    read_back = []
    for index, (address, write_data, read_data) in enumerate(ring_accesses):
        attempts = [answer for answer in answers if answer[0] == index]
        frames_sent += len(attempts)
        if not attempts or [answer[1] for answer in attempts] != list(range(len(attempts))):
            found['answers'] += 1
            print(f'reset_xsim: {order}: access {index} at 0x{address:04x} not sent')
            continue
        for number, (_, _, sent, frame_bits, text) in enumerate(attempts):
            received = [text[len(text) - 2 * (k + 1):len(text) - 2 * k] for k in range(20)]
            status = hexadecimal(received[15])
            expected = [frames[index][0] | 0x10] + frames[index][1:15]
            last = number == len(attempts) - 1
            problem = None
            if frame_bits != '1' * 20:
                problem = f'frame bits {frame_bits[::-1]}'
            elif [hexadecimal(byte) for byte in received[:15]] != expected:
                problem = f'bytes 0 to 14 {" ".join(received[:15])}'
            elif status is None:
                problem = f'status {received[15]}'
            elif not last and status == status_busy:
                busy += 1
            elif not last and status == status_reset and sent + ring_half <= ends['clk'] + reset_status_edges * 2 * ring_half:
                reset += 1
            elif not last or status != status_done:
                problem = f'status {received[15]}'
            elif read_data is None and [hexadecimal(byte) for byte in received[16:]] != frames[index][16:]:
                problem = f'read bytes of a write passed as {" ".join(received[16:])}'
            elif read_data is not None:
                value = ''.join(reversed(received[16:]))
                read_back.append(f'{address:04x}={value}')
                if hexadecimal(value) != read_data:
                    problem = f'read data {value}, expected {read_data:08x}'
            if problem:
                found['answers'] += 1
                print(f'reset_xsim: {order}: access {index} at 0x{address:04x}, frame sent at {sent:.3f} ns: {problem}')
                break

    timing = ', '.join(f'{clocks[clock]["reset"]} low {orders[order][clocks[clock]["reset"]][0]:.2f} to '
                       f'{orders[order][clocks[clock]["reset"]][1]:.2f} ns, ends at {ends[clock]:.3f}' for clock in clocks)
    print(f'reset_xsim: order {order}: {timing}; {start_unknown} control bits unknown in the first cycle; '
          f'{len(found["unknown"])} outputs unknown and {len(found["raised"])} raised to {finish:.3f} ns; '
          f'{len(ring_accesses) - found["answers"]} of {len(ring_accesses)} accesses done in {frames_sent} frames '
          f'({busy} busy, {reset} reset status); read {", ".join(read_back) or "nothing"}; '
          f'{payload_unknown} unknown payload bit-cycles with valid 0')

control_bits = sum(ports[name][1] for name in controls)
print(f'reset_xsim: resets held {clocks["clk"]["length"]} clk and {clocks["ring_clk"]["length"]} ring_clk cycles or more, '
      f'outputs sampled every cycle from the end of the reset of their clock, {len(ring_accesses)} ring accesses after both')
print(f'reset_xsim: {len(controls)} control outputs ({control_bits} bits) checked, {len(quiet)} of them held at 0; '
      f'{len(payloads)} AXI payload outputs may be unknown while their valid is 0; not checked: {", ".join(excluded)}')
failed = [order for order in selected if any(problems[order].values())]
if failed:
    unknown = set().union(*(problems[order]['unknown'] for order in failed))
    raised = set().union(*(problems[order]['raised'] for order in failed))
    not_done = sum(problems[order]['answers'] for order in failed)
    reasons = [f'{len(unknown)} outputs unknown after reset'] if unknown else []
    reasons += [f'{len(raised)} valid or interrupt outputs raised'] if raised else []
    reasons += [f'{not_done} ring accesses not done'] if not_done else []
    fail(f'{", ".join(reasons)} in orders {", ".join(failed)} on {netlist}')
print(f'reset_xsim: PASS no control output unknown after reset and every ring access done in orders {", ".join(selected)} on {netlist}')
