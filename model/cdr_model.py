import argparse
import sys
from collections import deque
from typing import Callable, List, NamedTuple, Optional

import numpy as np

PINS = 32
LANE_PINS = 16
RECORD_BITS = 48
EB_DEPTH = 56
FIFO_DEPTH = 256
CLEAR_CYCLES = 256
DEFAULT_MARGIN = 8
LOCK_EDGES = 16

WRAP_NONE = 0
WRAP_INSERT = 1
WRAP_DROP = 2

DISARMED = "DISARMED"
PENDING = "PENDING"
CLEARING = "CLEARING"
ARMED = "ARMED"
TESTING = "TESTING"

LFSR_MASK = (1 << 31) - 1
PAYLOAD_MASK = (1 << RECORD_BITS) - 1


# test stimulus

class PinStimulus(NamedTuple):
    seed: int
    phase: int
    ppm: int


def lfsr_bits(seed: int, count: int) -> np.ndarray:
    """Data bits of x^31 + x^28 + 1, one per step, d(n) = r[30] ^ r[27] of state n."""
    state = seed & LFSR_MASK
    if state == 0:
        raise ValueError("LFSR seed must be nonzero")
    bits = np.zeros(max(count, 31), dtype=np.uint8)
    for n in range(31):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & LFSR_MASK
        bits[n] = bit

    # d(n) = d(n-31) ^ d(n-28), so blocks of 28 bits depend only on earlier blocks
    n = 31
    while n < count:
        end = min(n + 28, count)
        bits[n:end] = bits[n - 31:end - 31] ^ bits[n - 28:end - 28]
        n = end
    return bits[:count]


def bit_index(k, phase: int, ppm: int):
    """Data bit carried by stream sample k (works on ints and int64 arrays)."""
    return ((k + phase) * (1000000 + ppm)) // 8000000


class Stimulus:
    def __init__(self, pins: List[PinStimulus]):
        if len(pins) != PINS:
            raise ValueError("stimulus needs 32 pins")
        for pin in pins:
            if not 0 <= pin.phase <= 7:
                raise ValueError("phase must be 0 to 7")
        self.pins = list(pins)
        self._data = [np.zeros(0, dtype=np.uint8) for _ in range(PINS)]

    def data(self, pin: int, count: int) -> np.ndarray:
        if len(self._data[pin]) < count:
            self._data[pin] = lfsr_bits(self.pins[pin].seed, max(count, 2 * len(self._data[pin])))
        return self._data[pin][:count]

    def samples(self, pin: int, first: int, count: int) -> np.ndarray:
        setting = self.pins[pin]
        k = np.arange(first, first + count, dtype=np.int64)
        index = bit_index(np.maximum(k, 0), setting.phase, setting.ppm)
        data = self.data(pin, int(index[-1]) + 1)

        # the pin is low before the stream starts
        return np.where(k >= 0, data[index], 0).astype(np.uint8)


def workload_pins(ppm_limit: int = 500) -> List[PinStimulus]:
    """Per-pin settings of the sustained workload, also typed into the testbench."""
    pins = []
    for pin in range(PINS):
        seed = ((pin + 1) * 0x2545F491) & LFSR_MASK
        phase = (3 * pin) % 8
        ppm = ((pin * 389) % (2 * ppm_limit + 1)) - ppm_limit
        pins.append(PinStimulus(seed, phase, ppm))
    return pins


# record format

class Record(NamedTuple):
    pin: int
    loss: int
    stamp: int
    payload: int
    cycle: int
    arm_index: int = 0

    @property
    def value(self) -> int:
        return (self.pin << 59) | (self.loss << 58) | (self.stamp << 48) | self.payload

    def bits(self) -> List[int]:
        return [(self.payload >> (RECORD_BITS - 1 - i)) & 1 for i in range(RECORD_BITS)]


def pack_record(pin: int, loss: int, stamp: int, bits: List[int]) -> int:
    payload = 0
    for bit in bits:
        payload = (payload << 1) | bit
    return (pin << 59) | (loss << 58) | ((stamp & 0x3FF) << 48) | payload


def unpack_record(value: int, cycle: int = -1, arm_index: int = 0) -> Record:
    return Record(value >> 59, (value >> 58) & 1, (value >> 48) & 0x3FF, value & PAYLOAD_MASK,
                  cycle, arm_index)


# elastic buffer

class ElasticBuffer:
    def __init__(self, depth: int = EB_DEPTH):
        if not RECORD_BITS < depth < 2 * RECORD_BITS:
            raise ValueError("EB_DEPTH must hold one record and less than two")
        self.depth = depth
        self.overflow = False
        self.clear()

    def clear(self):
        self.bits: List[int] = []
        self.stamp = [0, 0]
        self.loss_pending = False
        self.overflow = False

    @property
    def fill(self) -> int:
        return len(self.bits)

    @property
    def ready(self) -> bool:
        return len(self.bits) >= RECORD_BITS

    def take(self):
        """Step 1 of a cycle. Returns (stamp, loss, bits) or None when cancelled."""
        if len(self.bits) < RECORD_BITS:
            return None
        record = (self.stamp[0], int(self.loss_pending), self.bits[:RECORD_BITS])
        del self.bits[:RECORD_BITS]
        self.stamp[0] = self.stamp[1]
        self.loss_pending = False
        return record

    def write(self, bits, stamp: int) -> bool:
        """Step 2 of a cycle. Returns True when the head record was discarded."""
        discarded = False
        if len(self.bits) + len(bits) > self.depth:
            del self.bits[:RECORD_BITS]
            self.stamp[0] = self.stamp[1]
            self.overflow = True
            self.loss_pending = True
            discarded = True
        for bit in bits:
            if len(self.bits) == 0:
                self.stamp[0] = stamp
            elif len(self.bits) == RECORD_BITS:
                self.stamp[1] = stamp
            self.bits.append(bit)
        return discarded

    def disarm(self) -> int:
        """Keeps the head record if complete. Returns the number of bits discarded."""
        keep = RECORD_BITS if len(self.bits) >= RECORD_BITS else 0
        dropped = len(self.bits) - keep
        del self.bits[keep:]
        return dropped


# lane

class PinState:
    def __init__(self):
        self.clear()

    def clear(self):
        self.counts = 0
        self.phase = 0
        self.wrap = WRAP_NONE
        self.lock = 0
        self.window = [0] * 8
        self.store = [[0] * 8 for _ in range(16)]
        self.slot = 0


SPREAD = [sum(((byte >> k) & 1) << (6 * k) for k in range(8)) for byte in range(256)]


def edge_counts(word17: int) -> int:
    """Packed 6-bit counts per phase of one word; word17 bit 0 is prev, bit i+1 is word[i]."""
    edges = (word17 ^ (word17 >> 1)) & 0xFFFF
    return SPREAD[edges & 0xFF] + SPREAD[edges >> 8]


def unpack_counts(packed: int) -> List[int]:
    return [(packed >> (6 * k)) & 63 for k in range(8)]


def pick_phase(window: List[int], phase: int, margin: int):
    """Returns (new phase, wrap, step taken, lock condition)."""
    sums = [window[(k - 1) & 7] + window[k] + window[(k + 1) & 7] for k in range(8)]
    centre = 0
    for k in range(1, 8):
        if sums[k] > sums[centre]:
            centre = k
    current = (phase + 4) & 7
    if sums[centre] > sums[current] + margin:
        target = (centre + 4) & 7
        distance = (target - phase) & 7
        new_phase = (phase + 1) & 7 if 1 <= distance <= 4 else (phase - 1) & 7
        wrap = WRAP_NONE
        if phase == 7 and new_phase == 0:
            wrap = WRAP_DROP
        if phase == 0 and new_phase == 7:
            wrap = WRAP_INSERT
        return new_phase, wrap, True, False
    return phase, WRAP_NONE, False, sum(window) >= LOCK_EDGES


def select_bits(word17: int, phase: int, wrap: int, lock: int):
    if not lock:
        return ()
    early = (word17 >> (phase + 1)) & 1
    late = (word17 >> (phase + 9)) & 1
    if wrap == WRAP_DROP:
        return (late,)
    if wrap == WRAP_INSERT:
        return (word17 & 1, early, late)
    return (early, late)


# chip datapath

class Event(NamedTuple):
    cycle: int
    pin: int
    kind: str
    detail: int = 0


class CdrModel:
    """Cycle loop of arm control, lanes, elastic buffers, framer, FIFO and port.

    The sample captured in core cycle n is stream sample n + sample_offset.
    Selector bits reach the elastic buffer write_latency cycles after the word
    was handed over. A chosen pin is taken one cycle later and its record
    enters the FIFO framer_latency cycles after the take. Pointers cross the
    FIFO in sync_delay cycles, one of them the edge from the macro's wrapper
    to the macro, on which each pointer moves. The port moves one byte per
    out_clk edge, with out_edges_num edges every out_edges_den core cycles
    (8 in 11 is 100 MHz against 137.5 MHz).
    """

    def __init__(self, stimulus: Stimulus, eb_depth: int = EB_DEPTH,
                 margin: int = DEFAULT_MARGIN, sample_offset: int = 0, log_closes: bool = False,
                 write_latency: int = 4, framer_latency: int = 3,
                 sync_delay: int = 4, arm_sync: int = 2,
                 out_edges_num: int = 8, out_edges_den: int = 11,
                 fifo_depth: int = FIFO_DEPTH, test_cycles: int = 5200):
        self.stimulus = stimulus
        self.eb_depth = eb_depth
        self.margin = margin
        self.sample_offset = sample_offset
        self.write_latency = write_latency
        self.framer_latency = framer_latency
        self.sync_delay = sync_delay
        self.arm_sync = arm_sync
        self.out_edges_num = out_edges_num
        self.out_edges_den = out_edges_den
        self.fifo_depth = fifo_depth
        self.test_cycles = test_cycles

        self.cycle = 0
        self.state = DISARMED
        self.arm_level = 0
        self.arm_history = deque([0] * arm_sync)
        self.arm_seen_low = True
        self.clear_count = 0
        self.test_count = 0
        self.word_count = 0
        self.armed_cycles: List[int] = []

        self.pins = [PinState() for _ in range(PINS)]
        self.buffers = [ElasticBuffer(eb_depth) for _ in range(PINS)]
        self.pending_writes = deque()

        self.ready_mask = 0
        self.touched = set()
        self.last_choice = PINS - 1
        self.take_pin: Optional[int] = None
        self.taking: Optional[int] = None
        self.framer_pipe = deque()
        self.in_flight = 0

        self.fifo = deque()
        self.fifo_writes = 0
        self.fifo_reads = 0
        self.read_cycles = deque()
        self.reads_seen = 0
        self.current: Optional[list] = None
        self.prefetch: Optional[tuple] = None
        self.out_ready: Callable[[int], bool] = lambda cycle: True

        self.records: List[Record] = []
        self.events: List[Event] = []
        self.first_record_cycle = [None] * PINS
        self.first_take_cycle = [None] * PINS
        self.discarded_bits = [0] * PINS
        self.test_done = False
        self.test_refused = False
        self.test_fail = 0

        self.log_closes = log_closes
        self.closes = []
        self.schedule = {}
        self._horizon = 0
        self._words = [[] for _ in range(PINS)]

    # stimulus tables

    def _extend(self, horizon: int):
        if horizon <= self._horizon:
            return
        horizon = max(horizon, 2 * self._horizon)
        first = self.sample_offset - 16
        for pin in range(PINS):
            samples = self.stimulus.samples(pin, first, horizon + 16).astype(np.int64)
            packed = np.zeros(horizon, dtype=np.int64)
            for i in range(17):
                packed |= samples[i:i + horizon] << i
            self._words[pin] = packed.tolist()
        self._horizon = horizon

    # scheduled inputs

    def at(self, cycle: int, action: str, value=None):
        self.schedule.setdefault(cycle, []).append((action, value))

    def set_arm(self, cycle: int, level: int):
        self.at(cycle, "arm", level)

    def request_test(self, cycle: int):
        self.at(cycle, "test", None)

    def set_margin(self, cycle: int, margin: int):
        self.at(cycle, "margin", margin)

    def ready_low(self, intervals):
        """out_ready is low in every [start, end) interval of core cycles."""
        spans = list(intervals)
        self.out_ready = lambda cycle: not any(start <= cycle < end for start, end in spans)

    # status

    def full_record_waiting(self) -> bool:
        return self.ready_mask != 0 or self.take_pin is not None or self.in_flight != 0

    def serializer_idle(self) -> bool:
        return self.current is None and self.prefetch is None

    def fifo_count_write_side(self) -> int:
        return self.fifo_writes - self.reads_seen

    def status(self) -> dict:
        return {
            "overflow": sum(int(buffer.overflow) << pin for pin, buffer in enumerate(self.buffers)),
            "lock": sum(state.lock << pin for pin, state in enumerate(self.pins)),
            "armed": int(self.state == ARMED),
            "arm_pending": int(self.state in (PENDING, CLEARING)),
            "test_busy": int(self.state == TESTING),
            "test_done": int(self.test_done),
            "test_refused": int(self.test_refused),
            "test_fail": self.test_fail,
            "fifo_empty": int(not self.fifo and self.fifo_writes == self.fifo_reads),
        }

    # arm control

    def _arm_control(self, cycle: int):
        self.arm_history.append(self.arm_level)
        arm = self.arm_history.popleft()
        if not arm:
            self.arm_seen_low = True

        if self.state == DISARMED:
            if arm and self.arm_seen_low:
                self.state = PENDING
        elif self.state == PENDING:
            if not arm:
                self.state = DISARMED
            elif not self.full_record_waiting():
                self.state = CLEARING
                self.clear_count = 0
                self._clear_pass()
        elif self.state == CLEARING:
            self.clear_count += 1
            if not arm:
                self.state = DISARMED
            elif self.clear_count == CLEAR_CYCLES:
                self.state = ARMED
                self.word_count = 0
                self.armed_cycles.append(cycle)
        elif self.state == ARMED:
            if not arm:
                self._disarm(cycle)
        elif self.state == TESTING:
            self.test_count += 1
            if self.test_count == self.test_cycles:
                self.state = DISARMED
                self.test_done = True
                self.arm_seen_low = False
                self.fifo.clear()
                self.fifo_writes = self.fifo_reads = self.reads_seen = 0
                self.read_cycles.clear()

    def _clear_pass(self):
        for state in self.pins:
            state.clear()
        for buffer in self.buffers:
            buffer.clear()
        self.pending_writes.clear()
        self.ready_mask = 0
        self.touched.clear()

    def _disarm(self, cycle: int):
        self.state = DISARMED
        self.pending_writes.clear()
        for pin, buffer in enumerate(self.buffers):
            dropped = buffer.disarm()
            self.touched.add(pin)
            self.discarded_bits[pin] += dropped
        self.events.append(Event(cycle, -1, "disarm"))

    def _test_request(self, cycle: int):
        accepted = (self.state == DISARMED and self.fifo_count_write_side() == 0
                    and self.serializer_idle() and not self.full_record_waiting())
        if accepted:
            self.state = TESTING
            self.test_count = 0
            self.test_done = False
            self.test_refused = False
            self.events.append(Event(cycle, -1, "test_start"))
        else:
            self.test_refused = True
            self.events.append(Event(cycle, -1, "test_refused"))

    # lanes

    def _lanes(self, cycle: int):
        slot = self.word_count & 0xFF
        local = slot & 15
        frame = slot >> 4
        stamp = self.word_count & 0x3FF
        for lane in range(2):
            pin = LANE_PINS * lane + local
            state = self.pins[pin]
            word17 = self._words[pin][cycle]
            bits = select_bits(word17, state.phase, state.wrap, state.lock)
            if bits and state.wrap != WRAP_NONE:
                kind = "insert" if state.wrap == WRAP_INSERT else "drop"
                self.events.append(Event(cycle, pin, kind, stamp))
            state.counts += edge_counts(word17)
            new_wrap = WRAP_NONE
            if frame == local:
                histogram = unpack_counts(state.counts)
                old = state.store[state.slot]
                state.window = [state.window[k] + histogram[k] - old[k] for k in range(8)]
                state.store[state.slot] = histogram
                state.slot = (state.slot + 1) & 15
                state.counts = 0
                new_phase, new_wrap, stepped, lock = pick_phase(state.window, state.phase, self.margin)
                if stepped:
                    self.events.append(Event(cycle, pin, "step", new_phase))
                    state.phase = new_phase
                elif lock and not state.lock:
                    state.lock = 1
                    self.events.append(Event(cycle, pin, "lock", state.phase))
                if self.log_closes:
                    armed_cycle = cycle - self.armed_cycles[-1]
                    self.closes.append((armed_cycle, pin, tuple(state.window), state.phase, state.lock))
            state.wrap = new_wrap
            if bits:
                self.pending_writes.append((cycle + self.write_latency, pin, bits, stamp))
        self.word_count = (self.word_count + 1) & 0x3FF

    # buffers and framer

    def _take(self, cycle: int):
        pin = self.take_pin
        self.take_pin = None
        self.taking = pin
        if pin is None:
            return
        self.touched.add(pin)
        taken = self.buffers[pin].take()
        if taken is None:
            self.in_flight -= 1
            self.events.append(Event(cycle, pin, "cancel"))
            return
        stamp, loss, bits = taken
        if self.first_take_cycle[pin] is None:
            self.first_take_cycle[pin] = cycle
        value = pack_record(pin, loss, stamp, bits)
        self.framer_pipe.append((cycle + self.framer_latency, value, len(self.armed_cycles)))

    def _writes(self, cycle: int):
        while self.pending_writes and self.pending_writes[0][0] == cycle:
            _, pin, bits, stamp = self.pending_writes.popleft()
            buffer = self.buffers[pin]
            self.touched.add(pin)
            if buffer.write(bits, stamp):
                self.discarded_bits[pin] += RECORD_BITS
                self.events.append(Event(cycle, pin, "overflow", stamp))

    def _choose(self, cycle: int, ready_mask: int):
        if self.taking is not None:
            ready_mask &= ~(1 << self.taking)
        if not ready_mask:
            return
        if self.fifo_count_write_side() + self.in_flight >= self.fifo_depth:
            return
        upper = ready_mask & ~((2 << self.last_choice) - 1)
        candidates = upper if upper else ready_mask
        pin = (candidates & -candidates).bit_length() - 1
        self.last_choice = pin
        self.take_pin = pin
        self.in_flight += 1

    def _fifo_write(self, cycle: int):
        while self.framer_pipe and self.framer_pipe[0][0] <= cycle:
            _, value, arm_index = self.framer_pipe.popleft()
            self.fifo.append((cycle, value, arm_index))
            self.fifo_writes += 1
            self.in_flight -= 1

    # output port

    def _port(self, cycle: int):
        while self.read_cycles and self.read_cycles[0] <= cycle - self.sync_delay:
            self.read_cycles.popleft()
            self.reads_seen += 1

        edges = ((cycle + 1) * self.out_edges_num) // self.out_edges_den \
            - (cycle * self.out_edges_num) // self.out_edges_den
        for _ in range(edges):
            if self.current is not None and self.out_ready(cycle):
                self.current[1] += 1
                if self.current[1] == 8:
                    record = unpack_record(self.current[0], cycle, self.current[2])
                    self.records.append(record)
                    if self.first_record_cycle[record.pin] is None:
                        self.first_record_cycle[record.pin] = cycle
                    self.current = None
            if self.current is None and self.prefetch is not None:
                self.current = [self.prefetch[1], 0, self.prefetch[2]]
                self.prefetch = None
            if self.prefetch is None and self.fifo and self.fifo[0][0] <= cycle - self.sync_delay:
                self.prefetch = self.fifo.popleft()
                self.fifo_reads += 1
                self.read_cycles.append(cycle)

    # main loop

    def run(self, cycles: int):
        end = self.cycle + cycles
        self._extend(end + 1)

        for cycle in range(self.cycle, end):
            for action, value in self.schedule.pop(cycle, ()):
                if action == "arm":
                    self.arm_level = value
                elif action == "test":
                    self._test_request(cycle)
                elif action == "margin":
                    self.margin = value

            ready_mask = self.ready_mask
            self._arm_control(cycle)
            self._take(cycle)
            self._writes(cycle)
            if self.state == ARMED:
                self._lanes(cycle)
            self._choose(cycle, ready_mask)
            self._fifo_write(cycle)
            self._port(cycle)

            for pin in self.touched:
                if len(self.buffers[pin].bits) >= RECORD_BITS:
                    self.ready_mask |= 1 << pin
                else:
                    self.ready_mask &= ~(1 << pin)
            self.touched.clear()
        self.cycle = end


# record checks

def records_by_pin(records: List[Record]):
    result = {pin: [] for pin in range(PINS)}
    for record in records:
        result[record.pin].append(record)
    return result


def locate(stimulus: Stimulus, pin: int, payload: int, limit: int) -> int:
    """Index of the data bit that starts payload, or -1."""
    data = stimulus.data(pin, limit + RECORD_BITS).astype(np.int64)
    windows = np.zeros(limit, dtype=np.int64)
    for i in range(RECORD_BITS):
        windows = (windows << 1) | data[i:i + limit]
    hits = np.nonzero(windows == payload)[0]
    return int(hits[0]) if len(hits) else -1


class PinCheck(NamedTuple):
    first_bit: int
    last_bit: int
    span: int
    correct: int
    lost: int
    records: int
    loss_records: int


def check_pin(stimulus: Stimulus, pin: int, records: List[Record], limit: int) -> PinCheck:
    """Compares a pin's delivered bits with the data it was driven with.

    The first record is located in the data by content. Each following record
    must start where the previous one ended, or, when its loss bit is set,
    a whole number of records later.
    """
    if not records:
        return PinCheck(-1, -1, 0, 0, 0, 0, 0)
    data = stimulus.data(pin, limit + 64 * RECORD_BITS)
    start = locate(stimulus, pin, records[0].payload, limit)
    if start < 0:
        return PinCheck(-1, -1, 0, 0, 0, len(records), 0)
    position = start
    correct = 0
    lost = 0
    loss_records = 0
    for index, record in enumerate(records):
        if index and record.loss:
            loss_records += 1
            skipped = 1
            while skipped < 64:
                candidate = position + skipped * RECORD_BITS
                if np.array_equal(data[candidate:candidate + RECORD_BITS], record.bits()):
                    break
                skipped += 1
            position += skipped * RECORD_BITS
            lost += skipped * RECORD_BITS
        expected = data[position:position + RECORD_BITS]
        correct += int(np.sum(expected == np.array(record.bits(), dtype=np.uint8)))
        position += RECORD_BITS
    return PinCheck(start, position - 1, position - start, correct, lost, len(records), loss_records)


# expected records and closes for the testbench

def main(argv=None):
    parser = argparse.ArgumentParser(description="run the reference model on the sustained workload")
    parser.add_argument("--epochs", type=int, default=300)
    parser.add_argument("--ppm-limit", type=int, default=500)
    parser.add_argument("--margin", type=int, default=DEFAULT_MARGIN)
    parser.add_argument("--records", help="file for the delivered records")
    parser.add_argument("--closes", help="file for the window sums and phase at every close")
    options = parser.parse_args(argv)

    stimulus = Stimulus(workload_pins(options.ppm_limit))
    model = CdrModel(stimulus, margin=options.margin, log_closes=bool(options.closes))
    model.set_arm(0, 1)
    model.run(CLEAR_CYCLES + 8 + options.epochs * 256)
    model.set_arm(model.cycle, 0)
    model.run(2000)

    # record lines: pin, loss, stamp, payload; close lines: armed cycle, pin, W[0..7], phase, lock
    if options.records:
        with open(options.records, "w") as output:
            for record in model.records:
                output.write(f"{record.pin:2d} {record.loss} {record.stamp:03x} {record.payload:012x}\n")
    if options.closes:
        with open(options.closes, "w") as output:
            for armed_cycle, pin, window, phase, lock in model.closes:
                sums = " ".join(f"{value:3d}" for value in window)
                output.write(f"{armed_cycle:7d} {pin:2d} {sums} {phase} {lock}\n")

    by_pin = records_by_pin(model.records)
    driven = 0
    correct = 0
    lost = 0
    for pin in range(PINS):
        result = check_pin(stimulus, pin, by_pin[pin], 64 * options.epochs + 4096)
        driven += result.span
        correct += result.correct
        lost += result.lost
    print(f"records {len(model.records)} driven {driven} correct {correct} lost {lost}")
    return 0 if driven and correct == driven and lost == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
