import argparse
import sys


ASCAN_KIND = 1
CONFIG_KIND = 2
ASCAN_WORDS = 258
ROWS = 256
RING = 32
OFFSETS = 32
BEATS = 64
NO_DELAY = 1023

CONTROL_ADDRESS = 0x0000
SCALE_ADDRESS = 0x0001
TABLE_FIRST = 0x1000
TABLE_LAST = 0x1FFF

OP_WORD = 0x1
OP_RESET_WORD = 0x3
OP_IDLE = 0x4
OP_RESET_PULSE = 0x5
OP_RESET_IDLE = 0x6
OP_BIST = 0x8
OP_TAP_RESET = 0x9
OP_BIST_REQUEST = 0xA
OP_BIST_FINISH = 0xB
OP_BIST_CUT = 0xC
OP_BIST_STOPPED = 0xD
OP_BIST_STATUS = 0xE
OP_END = 0xF
RESET_OPS = (OP_RESET_WORD, OP_RESET_PULSE, OP_RESET_IDLE)
TCK_OPS = (OP_BIST, OP_TAP_RESET, OP_BIST_REQUEST, OP_BIST_FINISH, OP_BIST_CUT, OP_BIST_STOPPED, OP_END)

FRAME_ERRORS = 0
ASCAN_DROPS = 1
CONFIG_DROPS = 2
ASCANS = 3
COUNTER_LIMIT = 0xFFFF

# open timing bounds
# A stream whose result would depend on where the hardware falls inside them is rejected.
SWEEP_START_CYCLES = 32
SWEEP_CYCLES = 1100
EXTRA_COLUMN_CYCLES = 64
CERTAIN_BUSY_CYCLES = 1024
CERTAIN_FREE_CYCLES = 2200
RESET_QUIET_CYCLES = 400
READOUT_SLACK_CYCLES = 100

# With the engine idle, retired column k starts in the east register at edge w + 17 + 64k,
# where w is the edge of the A-scan's last word.
EGRESS_CYCLES = 17

# A configuration packet whose last word was sampled at one of the last eight edges before a
# core reset counts as cut (doc/interface.rst, Core reset), and the words it addresses are undefined.
TABLE_WRITE_CYCLES = 8

# op 0xc asserts the core reset after edge r + argument, and busy rises at edge r + 2
BUSY_EDGE = 2

# op 0xd's run must be cut by a core reset well inside the 35,868 edges of a run
STOPPED_RUN_MIN_CYCLES = 100
STOPPED_RUN_MAX_CYCLES = 30000

# REQUEST = 1 is written 93 to 99 clk cycles after op 0xA, and busy rises two or three edges later
REQUEST_SEEN_MIN_CYCLES = 80
REQUEST_SEEN_MAX_CYCLES = 120


class ModelError(Exception):
    pass


def signed16(value):
    value &= 0xFFFF
    if value & 0x8000:
        return value - 0x10000
    return value


def saturate(value):
    return max(-32768, min(32767, value))


def undefined_table():
    return [[None] * (OFFSETS * 64) for _ in range(4)]


def extra_columns(retired):
    return max(retired - 1, 0)


class Ascan:
    def __init__(self, header_time, epoch):
        self.header_time = header_time
        self.epoch = epoch
        self.words = []
        self.dropped = False
        self.end_time = None
        self.load = False
        self.retired = 0
        self.nonzero = False
        self.start_max = None
        self.done_max = None
        self.exact = False
        self.east_first = 0
        self.column_first = 0


class Model:
    def __init__(self):
        self.time = 0
        self.epoch = 0
        self.started = False
        self.ended = False
        self.in_reset = False
        self.east = []
        self.columns = []
        self.events = []
        self.headers = 0
        self.accepted = 0
        self.dropped = 0
        self.truncated = 0
        self.actions = 0
        self.cut_columns = 0
        self.table = undefined_table()
        self.request = None
        self.previous_op = None
        self.request_level = False
        self.aborted = False
        self.cut_run = None
        self.tck_stopped = False
        self.written = None
        self.clear()

    def clear(self):
        self.counters = [0, 0, 0, 0]
        self.scale = 0
        self.restart_pending = False
        self.loaded = False
        self.high_water = None
        self.voxels = [[0] * ROWS for _ in range(RING)]
        self.fresh = [True] * RING
        self.chain = []
        self.state = 'reset'
        self.edge = 0
        self.packet = None
        self.config_first = 0
        self.config_count = 0
        self.config_address = 0
        self.config_remaining = 0
        self.config_keep = True

    def fail(self, text):
        raise ModelError(f'cycle {self.time}: {text}')

    def note(self, text):
        self.events.append((self.time, text))

    def count(self, index):
        self.counters[index] = min(self.counters[index] + 1, COUNTER_LIMIT)

    # vector operations

    def run(self, operations):
        for op, argument in operations:
            self.operation(op, argument)
        if not self.ended:
            self.fail('stream has no end operation')

    def operation(self, op, argument):
        if self.ended:
            self.fail('operation after the end of the stream')
        if not self.started and op not in (OP_RESET_WORD, OP_RESET_IDLE):
            self.fail('stream must begin with the core reset asserted')
        self.started = True
        if self.cut_run is not None and op not in RESET_OPS:
            name = self.cut_run[0]
            if name == 'op 0xc' or op != OP_IDLE:
                self.fail(f'{name} must be followed by a core reset (op 0x3, 0x5 or 0x6)')
        if self.tck_stopped and op in TCK_OPS:
            self.fail(f'op {op:#x} while tck is stopped, before op 0xe')
        if self.previous_op == OP_BIST and op == OP_RESET_PULSE:
            self.fail('op 0x8 is cut by op 0x3 or 0x6, not by a pulse')

        if op == OP_WORD:
            self.cycle(False, True, argument)
        elif op == OP_RESET_WORD:
            self.cycle(True, True, argument)
        elif op == OP_IDLE:
            self.idle(False, argument)
        elif op == OP_RESET_IDLE:
            self.idle(True, argument)
        elif op == OP_RESET_PULSE:
            self.pulse(argument)
        elif op == OP_BIST:
            self.bist(argument)
        elif op == OP_TAP_RESET:
            self.tap_reset(argument)
        elif op == OP_BIST_REQUEST:
            self.bist_request(argument)
        elif op == OP_BIST_FINISH:
            self.bist_finish(argument)
        elif op == OP_BIST_CUT:
            self.bist_cut(argument)
        elif op == OP_BIST_STOPPED:
            self.bist_stopped(argument)
        elif op == OP_BIST_STATUS:
            self.bist_status(argument)
        elif op == OP_END:
            self.end()
        else:
            self.fail(f'unknown operation {op:#x}')
        self.previous_op = op

    def idle(self, reset, cycles):
        if cycles < 1:
            self.fail('idle run of zero cycles')
        while cycles:
            settled = self.in_reset if reset else self.state == 'ready'
            if settled:
                break
            self.cycle(reset, False, 0)
            cycles -= 1
        self.time += cycles

    def cycle(self, reset, valid, data):
        if reset:
            self.assert_reset()
            self.time += 1
            return

        if self.in_reset:
            self.in_reset = False
            self.edge = 0

        # words sampled at edges 1 and 2 after release are ignored
        if self.state == 'reset':
            self.edge += 1
            if self.edge <= 2:
                self.time += 1
                return
            self.state = 'wait_idle'

        self.framer(valid, data)
        self.time += 1

    # rst_n falls at the falling edge before edge self.time
    def assert_reset(self):
        if self.request is not None:
            self.fail('core reset between a memory BIST request (op 0xa) and its end (op 0xb)')
        if not self.in_reset:
            self.check_reset()
            self.cut_configuration()
            self.cut_written()
            self.cut_bist()
            self.note('core reset')
        self.in_reset = True
        self.clear()

    # low between two edges, so the edge of this cycle is edge 1 after release
    def pulse(self, argument):
        if argument != 0:
            self.fail('reset pulse takes argument 0')
        if self.in_reset:
            self.fail('reset pulse while the core reset is asserted')
        self.assert_reset()
        self.cycle(False, False, 0)

    def action_idle(self, name):
        if self.in_reset:
            self.fail(f'{name} while the core reset is asserted')
        if self.state in ('ascan', 'config'):
            self.fail(f'{name} inside a packet')
        self.cycle(False, False, 0)
        self.actions += 1

    def bist(self, argument):
        if argument != 0:
            self.fail('memory BIST operation takes argument 0')
        if self.request is not None:
            self.fail('memory BIST while the request of op 0xa is open')
        self.action_idle('memory BIST')
        if self.chain and self.time < self.chain[-1].start_max:
            self.fail('memory BIST requested before the last sweep has certainly started')
        self.request_level = False
        self.aborted = False
        self.bist_run()

    def bist_run(self):
        self.fresh = [True] * RING
        self.table = undefined_table()
        self.loaded = False
        self.chain = []
        self.epoch += 1
        self.note('memory BIST')

    # op 0xa requests BIST as the stream goes on, and op 0xb waits for done and withdraws it
    def bist_request(self, argument):
        if argument != 0:
            self.fail('memory BIST request takes argument 0')
        if self.request is not None:
            self.fail('second memory BIST request before op 0xb')
        if self.request_level:
            self.fail('op 0xa needs REQUEST at 0, but an earlier op left it at 1')
        time = self.time
        self.action_idle('memory BIST request')
        seen_min = time + REQUEST_SEEN_MIN_CYCLES
        for packet in self.chain:
            if packet.start_max > seen_min:
                self.fail(f'memory BIST request before the sweep of the A-scan at cycle {packet.header_time} has certainly started')
        self.request = (seen_min, time + REQUEST_SEEN_MAX_CYCLES)
        self.note('memory BIST requested')

    def bist_finish(self, argument):
        if argument != 0:
            self.fail('memory BIST end takes argument 0')
        if self.request is None:
            self.fail('op 0xb without a memory BIST request (op 0xa)')
        if self.time < self.request[1]:
            self.fail('op 0xb before the memory BIST request is certainly seen')
        self.request = None
        self.action_idle('memory BIST end')
        self.aborted = False
        self.bist_run()

    # ops 0xc and 0xd write REQUEST = 1 with the engine idle, and a core reset follows
    def request_before_reset(self, name):
        if self.request is not None:
            self.fail(f'{name} while the request of op 0xa is open')
        self.action_idle(name)
        if self.time < self.quiet_time():
            self.fail(f'{name} before the last sweep and its readouts are certainly done')
        self.request_level = True
        self.aborted = False

    def bist_cut(self, argument):
        if argument > BUSY_EDGE:
            self.fail(f'op 0xc puts the core reset at most {BUSY_EDGE} edges after edge r')
        self.request_before_reset('memory BIST request cut by a core reset')
        started = argument >= BUSY_EDGE
        if started:
            self.bist_run()
        self.cut_run = ('op 0xc', started, self.time)

    def bist_stopped(self, argument):
        if argument != 0:
            self.fail('memory BIST request with tck stopped takes argument 0')
        self.request_before_reset('memory BIST request with tck stopped')
        self.bist_run()
        self.cut_run = ('op 0xd', True, self.time)
        self.tck_stopped = True

    def cut_bist(self):
        if self.previous_op == OP_BIST:
            self.request_level = True
            self.aborted = True
        if self.cut_run is None:
            return
        name, started, start = self.cut_run
        if name == 'op 0xd' and not STOPPED_RUN_MIN_CYCLES <= self.time - start <= STOPPED_RUN_MAX_CYCLES:
            self.fail(f'core reset {self.time - start} cycles after op 0xd, '
                      f'not within {STOPPED_RUN_MIN_CYCLES} to {STOPPED_RUN_MAX_CYCLES}')
        self.aborted = started
        self.note('memory BIST run cut by a core reset' if started else 'memory BIST request cut before busy rose')
        self.cut_run = None

    def bist_status(self, argument):
        if argument > 1:
            self.fail('op 0xe takes the expected aborted flag, 0 or 1')
        if self.request is not None:
            self.fail('op 0xe while the request of op 0xa is open')
        self.action_idle('memory BIST status')
        self.tck_stopped = False
        if argument != int(self.aborted):
            self.fail(f'op 0xe expects aborted {argument}, but it is {int(self.aborted)}')

    def request_state(self, time):
        # None before the request is seen, True after it, fails in between
        if self.request is None:
            return None
        seen_min, seen_max = self.request
        if time < seen_min:
            return False
        if time >= seen_max:
            return True
        self.fail('packet header or last word while the memory BIST request may just be seen')

    def tap_reset(self, argument):
        if argument < 1:
            self.fail('TAP reset of zero cycles')
        if self.request is not None:
            self.fail('TAP reset while the memory BIST request of op 0xa is open')
        self.action_idle('TAP reset')
        self.request_level = False
        self.aborted = False
        self.epoch += 1
        self.note('TAP reset')

    def end(self):
        if self.in_reset or self.state in ('ascan', 'config'):
            self.fail('stream ends inside a packet or a reset')
        if self.request is not None:
            self.fail('stream ends with the memory BIST request of op 0xa open')
        if self.cut_run is not None:
            self.fail('stream ends before the core reset of op 0xc or 0xd')
        if self.chain and self.time < self.chain[-1].done_max + READOUT_SLACK_CYCLES:
            self.fail('stream ends before the last sweep is certainly done')
        self.ended = True

    def cut_configuration(self):
        if self.state != 'config':
            return
        self.forget(self.config_first, self.config_count)

    def cut_written(self):
        if self.written is None:
            return
        first, count, end_time = self.written
        if self.time - end_time <= TABLE_WRITE_CYCLES:
            self.forget(first, count)
            self.note('core reset while the table writes of a configuration packet may still wait')
        self.written = None

    def forget(self, first, count):
        for index in range(count):
            address = (first + index) & 0x3FFF
            if TABLE_FIRST <= address <= TABLE_LAST:
                partition = (address >> 10) & 3
                word = (address >> 1) & 0x1FF
                for lane in range(4):
                    self.table[partition][word * 4 + lane] = None

    def check_reset(self):
        for packet in self.chain:
            if not packet.retired:
                continue
            quiet = max(packet.end_time + RESET_QUIET_CYCLES,
                        packet.start_max + EXTRA_COLUMN_CYCLES * packet.retired + READOUT_SLACK_CYCLES)
            if self.time < quiet:
                self.cut_readout(packet)

    # the column in flight when rst_n falls is cut, and the bench discards its beats
    def cut_readout(self, packet):
        if not packet.exact or len(self.east) != packet.east_first + BEATS * packet.retired:
            self.fail(f'core reset while the readout of the A-scan at cycle {packet.header_time} may be in flight')

        # rst_n falls before edge self.time, so the last beat seen is at edge self.time - 1
        beats = max(self.time - (packet.end_time + EGRESS_CYCLES), 0)
        if beats >= BEATS * packet.retired:
            return
        kept, beat = divmod(beats, BEATS)
        if beat:
            self.cut_columns += 1
            self.note(f'core reset cuts column {self.columns[packet.column_first + kept]} after {beat} beats')
        else:
            self.note(f'core reset before column {self.columns[packet.column_first + kept]} leaves')
        del self.east[packet.east_first + BEATS * kept:]
        del self.columns[packet.column_first + kept:]

    # framer

    def framer(self, valid, data):
        state = self.state
        if state == 'wait_idle':
            if not valid:
                self.state = 'ready'
        elif state == 'need_idle':
            if valid:
                self.frame_error('missing idle')
            else:
                self.state = 'ready'
        elif state == 'ready':
            if valid:
                self.header(data)
        elif state == 'ascan':
            if valid:
                self.ascan_word(data)
            else:
                self.truncate()
        elif state == 'config':
            if valid:
                self.config_word(data)
            else:
                self.truncate()

    def frame_error(self, reason):
        self.count(FRAME_ERRORS)
        self.state = 'wait_idle'
        self.note(f'framing error, {reason}')

    def truncate(self):
        if self.packet is not None:
            self.truncated += 1
        self.frame_error('truncated packet')
        self.state = 'ready'

    def header(self, data):
        kind = data >> 28
        testing = self.request_state(self.time)
        if kind == ASCAN_KIND:
            self.headers += 1
            packet = Ascan(self.time, self.epoch)
            if testing:
                packet.dropped = True
                self.count(ASCAN_DROPS)
                self.dropped += 1
                self.note('A-scan dropped, memory BIST active')
            else:
                packet.dropped = self.overrun()
                if packet.dropped:
                    self.count(ASCAN_DROPS)
                    self.dropped += 1
                    self.note('A-scan dropped, both buffer halves busy')
            self.packet = packet
            self.state = 'ascan'
        elif kind == CONFIG_KIND:
            self.packet = None
            self.config_first = (data >> 14) & 0x3FFF
            self.config_count = data & 0x3FFF
            self.config_address = self.config_first
            self.config_remaining = self.config_count
            self.config_keep = not testing
            if testing:
                self.count(CONFIG_DROPS)
                self.note('configuration packet dropped, memory BIST active')
            self.state = 'config' if self.config_remaining else 'need_idle'
        else:
            self.packet = None
            self.frame_error(f'unknown kind {kind}')

    def overrun(self):
        if len(self.chain) < 2:
            return False
        older = self.chain[-2]
        elapsed = self.time - older.header_time
        if older.epoch == self.epoch and elapsed < CERTAIN_BUSY_CYCLES:
            return True
        free = CERTAIN_FREE_CYCLES + EXTRA_COLUMN_CYCLES * extra_columns(older.retired)
        if elapsed >= free and self.time >= older.done_max:
            return False
        self.fail(f'overrun outcome depends on timing, header {elapsed} cycles after the A-scan two before')

    def ascan_word(self, data):
        packet = self.packet
        packet.words.append(data)
        if len(packet.words) < ASCAN_WORDS - 1:
            return
        packet.end_time = self.time
        if not packet.dropped:
            if self.request_state(self.time):
                # loading when the request was seen, so it writes no further words
                self.count(ASCAN_DROPS)
                self.dropped += 1
                self.note('A-scan dropped at its last word, memory BIST requested while it loaded')
            else:
                self.accept(packet)
        self.state = 'need_idle'

    def config_word(self, data):
        if self.config_keep:
            self.write(self.config_address, data)
        self.config_address = (self.config_address + 1) & 0x3FFF
        self.config_remaining -= 1
        if not self.config_remaining:
            if self.config_keep:
                self.written = (self.config_first, self.config_count, self.time)
            self.state = 'need_idle'

    def write(self, address, data):
        if address == CONTROL_ADDRESS:
            if data & 1:
                self.restart_pending = True
                self.note('aperture restart requested')
        elif address == SCALE_ADDRESS:
            self.scale = data & 0xFFFF
        elif TABLE_FIRST <= address <= TABLE_LAST:
            for packet in self.chain:
                if packet.nonzero and self.time < packet.done_max:
                    self.fail(f'table write while the sweep of the A-scan at cycle {packet.header_time} may still run')
            partition = (address >> 10) & 3
            word = (address >> 1) & 0x1FF
            half = address & 1
            index = word * 4 + half * 2
            self.table[partition][index] = data & 0xFFFF
            self.table[partition][index + 1] = (data >> 16) & 0xFFFF

    # position, retire and sweep

    def accept(self, packet):
        samples = []
        for word in packet.words[1:]:
            samples.append(signed16(word))
            samples.append(signed16(word >> 16))
        packet.nonzero = any(samples)
        position = (packet.words[0] * self.scale) >> 16
        column = position >> 1
        self.count(ASCANS)
        self.accepted += 1
        packet.exact = not self.chain or self.chain[-1].done_max <= packet.end_time
        packet.east_first = len(self.east)
        packet.column_first = len(self.columns)

        if self.restart_pending or not self.loaded:
            self.restart_pending = False
            packet.load = True
            self.high_water = column
            self.fresh = [True] * RING
            self.loaded = True
        else:
            newest = max(self.high_water, column)
            packet.retired = min(newest - self.high_water, RING)
            for index in range(packet.retired):
                self.readout(self.high_water - 16 + index)
            self.high_water = newest

        self.sweep(samples, position, packet.nonzero)

        previous_done = self.chain[-1].done_max if self.chain else 0
        packet.start_max = max(packet.end_time + SWEEP_START_CYCLES, previous_done)
        packet.done_max = packet.start_max + SWEEP_CYCLES + EXTRA_COLUMN_CYCLES * extra_columns(packet.retired)
        if self.request is not None and packet.start_max > self.request[0]:
            self.fail(f'A-scan at cycle {packet.header_time} may still wait for its sweep when memory BIST is requested')
        self.chain.append(packet)
        kind = 'load' if packet.load else f'retires {packet.retired}'
        self.note(f'A-scan at half-column {position}, high-water column {self.high_water}, {kind}')

    def readout(self, column):
        entry = column % RING
        fresh = self.fresh[entry]
        values = self.voxels[entry]
        for beat in range(BEATS):
            word = 0
            if not fresh:
                for lane in range(4):
                    word |= (values[4 * beat + lane] & 0xFFFF) << (16 * lane)
            self.east.append(word)
        self.columns.append(column)
        self.fresh[entry] = True

    def sweep(self, samples, position, nonzero):
        oldest = self.high_water - 16
        for step in range(RING):
            column = oldest + step
            entry = column % RING
            offset = abs(2 * column + 1 - position)
            fresh = self.fresh[entry]
            voxels = self.voxels[entry]
            for row in range(ROWS):
                contribution = None
                if offset <= 32:
                    index = min(offset, OFFSETS - 1) * 64 + (row & 63)
                    value = self.table[row >> 6][index]
                    if value is None:
                        if nonzero:
                            self.fail(f'undefined table entry used (offset {offset}, row {row})')
                    else:
                        delay = value & 0x3FF
                        weight = value >> 10
                        if weight and delay != NO_DELAY:
                            contribution = (samples[(delay + 1) >> 1] * weight) >> 6

                if fresh:
                    voxels[row] = 0 if contribution is None else saturate(contribution)
                elif contribution is not None:
                    voxels[row] = saturate(voxels[row] + contribution)
            self.fresh[entry] = False

    # stream timing for the generator

    def quiet_time(self):
        if not self.chain:
            return self.time
        return self.chain[-1].done_max + READOUT_SLACK_CYCLES

    def free_time(self):
        if len(self.chain) < 2:
            return self.time
        older = self.chain[-2]
        free = CERTAIN_FREE_CYCLES + EXTRA_COLUMN_CYCLES * extra_columns(older.retired)
        return max(older.header_time + free, older.done_max)

    def summary(self):
        return {
            'cycles': self.time,
            'actions': self.actions,
            'headers': self.headers,
            'accepted': self.accepted,
            'dropped': self.dropped,
            'truncated': self.truncated,
            'cut': self.cut_columns,
            'columns': list(self.columns),
            'beats': len(self.east),
            'counters': list(self.counters),
        }


def read_west(path):
    operations = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if len(text) != 9:
                raise ModelError(f'{path}:{number}: expected 9 hex digits')
            try:
                value = int(text, 16)
            except ValueError:
                raise ModelError(f'{path}:{number}: not a hex value') from None
            operations.append((value >> 32, value & 0xFFFFFFFF))
    return operations


def east_lines(model):
    return [f'{beat:016x}' for beat in model.east]


def status_lines(model):
    return [f'{value:04x}' for value in model.counters]


def write_lines(path, lines):
    with open(path, 'w') as stream:
        for line in lines:
            stream.write(line + '\n')


def column_ranges(columns):
    ranges = []
    for column in columns:
        if ranges and column == ranges[-1][1] + 1:
            ranges[-1][1] = column
        else:
            ranges.append([column, column])
    return ', '.join(f'{low}' if low == high else f'{low}..{high}' for low, high in ranges)


def main():
    parser = argparse.ArgumentParser(description='Adelaide-SAFT reference model')
    parser.add_argument('west', help='west vector file (NAME.west.hex)')
    parser.add_argument('--east', help='write the expected east beats here')
    parser.add_argument('--status', help='write the expected status counters here')
    parser.add_argument('--events', action='store_true', help='print the event log')
    arguments = parser.parse_args()

    model = Model()
    try:
        model.run(read_west(arguments.west))
    except ModelError as error:
        print(f'model error: {error}', file=sys.stderr)
        return 1

    if arguments.east:
        write_lines(arguments.east, east_lines(model))
    if arguments.status:
        write_lines(arguments.status, status_lines(model))

    if arguments.events:
        for time, text in model.events:
            print(f'{time:8d} {text}')
    summary = model.summary()
    print(f"cycles {summary['cycles']} (bench actions {summary['actions']} counted as one cycle each)")
    print(f"A-scan headers {summary['headers']}, accepted {summary['accepted']}, "
          f"dropped {summary['dropped']}, truncated {summary['truncated']}")
    print(f"columns {len(summary['columns'])} ({column_ranges(summary['columns'])}), beats {summary['beats']}")
    print('counters FRAME_ERRORS {} ASCAN_DROPS {} CONFIG_DROPS {} ASCANS {}'.format(*summary['counters']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
