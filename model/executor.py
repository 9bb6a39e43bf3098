#!/usr/bin/env python3
# ============================================================================
# executor.py : runs the lane schedule table on field values
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

import constraints
import field
import schedule

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class Mismatch(Exception):
    pass


def read_memh(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# ============================================================================
# Lane machine
# ============================================================================

class Lane:
    # Cycle-level lane: slots, steps, read latency and register write times

    def __init__(self, table, constants, mul_latency, take_delay=lambda: 0):
        self.table = table
        self.constants = constants
        self.mul_latency = mul_latency
        self.take_delay = take_delay
        self.registers = [(None, None)] * schedule.REGISTERS
        self.writes = []
        self.scratch = [{}, {}]
        self.banks = [None, None]
        self.bank_open = [False, False]
        self.own_valid_at = None
        self.own_taken_at = -1
        self.loads = []
        self.results = []
        self.port_cycles = set()

    # ------------------------------------------------------------------
    # Register file and scratch
    # ------------------------------------------------------------------

    def settle(self, time):
        # A write in cycle w is visible to reads from cycle w + 1
        due = sorted((w for w in self.writes if w[0] < time), key=lambda w: w[0])
        seen = {}
        for write in due:
            key = (write[0], write[1])
            if key in seen:
                raise Mismatch("two writes of r%d in cycle %d" % (write[1], write[0]))
            seen[key] = True
            self.registers[write[1]] = (write[2], write[3])
        self.writes = [w for w in self.writes if w[0] >= time]

    def read_register(self, register, time, expected):
        self.settle(time)
        value, tag = self.registers[register]
        if tag != expected:
            raise Mismatch("cycle %d: r%d holds %s, expected %s" % (time, register, tag, expected))
        return value

    def read_memory(self, bank, address, request, expected):
        if not self.bank_open[bank]:
            raise Mismatch("cycle %d: bank %d read after its release" % (request, bank))
        if address < constraints.VALUES_PER_POINT:
            if expected != ("value", address):
                raise Mismatch("cycle %d: value %d read for %s" % (request, address, expected))
            return self.banks[bank][address]
        value, tag, written = self.scratch[bank].get(address, (None, None, None))
        if tag != expected or written >= request:
            raise Mismatch("cycle %d: scratch %d holds %s, expected %s" % (request, address, tag, expected))
        return value

    # ------------------------------------------------------------------
    # One micro-op
    # ------------------------------------------------------------------

    def expected_tag(self, operand, point):
        kind, source = operand
        if kind == "op":
            return (point, source)
        return (kind, source)

    def operand(self, place, operand, issue, bank, point):
        kind, where = place
        tag = self.expected_tag(operand, point)
        if kind == "reg":
            return self.read_register(where, issue, tag)
        if kind == "mem":
            return self.read_memory(bank, where, issue - schedule.READ_LATENCY, tag)
        if kind == "const":
            return self.constants[where]
        if kind == "fold":
            return self.constants[constraints.fold_address(constraints.residue(point), where)]
        return None

    def use_port(self, cycle):
        # One access per cycle on the point-value macro of the active bank
        if cycle in self.port_cycles:
            raise Mismatch("cycle %d: two accesses to the point-value macro" % cycle)
        self.port_cycles.add(cycle)

    def execute(self, entry, issue, bank, point):
        reads = entry["reads"]
        if entry["side_a"][0] == "mem":
            self.use_port(issue - schedule.READ_LATENCY)
        if entry["kind"] == schedule.KIND_SPILL:
            self.use_port(issue)
            value = self.operand(entry["side_a"], reads[0], issue, bank, point)
            self.scratch[bank][entry["scratch"]] = (value, (point, entry["name"]), issue)
            return
        a = self.operand(entry["side_a"], reads[0], issue, bank, point)
        b = self.operand(entry["side_b"], reads[1], issue, bank, point)
        tag = (point, entry["name"])
        if entry["kind"] == schedule.KIND_PRODUCT:
            if self.loads and issue - self.loads[-1] < schedule.SLOT_CYCLES:
                raise Mismatch("cycle %d: product loaded %d cycles after the last" % (issue, issue - self.loads[-1]))
            self.loads.append(issue)
            self.writes.append((issue + self.mul_latency, entry["dest"], field.mont_mul(a, b), tag))
            return
        alu = entry["alu"]
        if alu == schedule.ALU_ADD:
            value = field.add(a, b)
        elif alu == schedule.ALU_SUB:
            value = field.sub(a, b)
        elif alu == schedule.ALU_SUB_ONE:
            value = field.sub(a, field.ONE_MONT)
        else:
            value = a
        written = issue + schedule.ADD_LATENCY
        self.writes.append((written, entry["dest"], value, tag))
        if entry["emit"]:
            self.own_valid_at = written + 1
            self.own_taken_at = self.own_valid_at + self.take_delay()
            self.results.append((point, value, self.own_valid_at))

    # ------------------------------------------------------------------
    # Periods
    # ------------------------------------------------------------------

    def run_period(self, start, head, tail, bank, stop=None):
        # One period from cycle start, or a drain pass up to the quotient add
        base = start
        positions = len(self.table) if stop is None else stop + 1
        for index in range(positions):
            slot, step = divmod(index, schedule.STEPS)
            request = base + slot * schedule.SLOT_CYCLES + step * schedule.STEP_CYCLES
            entry = self.table[index]
            if entry is None:
                continue
            point = tail if entry["tail"] else head
            if point is None:
                continue
            if entry["wait_emit"] and self.own_valid_at is not None and self.own_taken_at >= request:
                stall = self.own_taken_at + 1 - request
                base += stall
                request += stall
            self.execute(entry, request + schedule.READ_LATENCY, bank, point)
            if entry["release"]:
                self.bank_open[bank] = False
        if stop is not None:
            return base + stop * schedule.STEP_CYCLES + 2
        return base + positions * schedule.STEP_CYCLES


def run(table, constants, points, mul_latency, arrivals=None, take_delay=lambda: 0):
    # Points in order; a period starts no earlier than arrivals[p]
    lane = Lane(table, constants, mul_latency, take_delay)
    arrivals = arrivals or [0] * len(points)
    time = 0
    next_point = 0
    previous = None
    bank = 0
    while next_point < len(points) or previous is not None:
        if next_point < len(points) and arrivals[next_point] <= time:
            lane.banks[bank] = points[next_point]
            lane.bank_open[bank] = True
            lane.scratch[bank] = {}
            time = lane.run_period(time, next_point, previous, bank)
            previous = next_point
            next_point += 1
            bank ^= 1
        elif previous is not None:
            time = lane.run_period(time, None, previous, bank ^ 1, stop=schedule.tail_end(table))
            previous = None
        else:
            time = arrivals[next_point]
    lane.settle(time + 1)
    return lane


# ============================================================================
# Checks and figures
# ============================================================================

def check_results(lane, points, constants, numbers):
    expected = {}
    for index, values in enumerate(points):
        expected[index] = constraints.quotient(values, constants, numbers[index])
    if len(lane.results) != len(points):
        raise Mismatch("%d quotients for %d points" % (len(lane.results), len(points)))
    for point, value, _ in lane.results:
        if value != expected[point]:
            raise Mismatch("point %d: quotient %064x, expected %064x" % (point, value, expected[point]))


def verify(table):
    # Runs the table on random points, steady and with stalls, at the word
    # width that schedule.set_word_bits last set, and returns the first fault or None.
    # Arrivals and result waits count in product slots, so they meet the same
    # periods at every width.
    rng = random.Random(11)
    slot = schedule.SLOT_CYCLES
    points = [[rng.randrange(field.r) for _ in range(constraints.VALUES_PER_POINT)] for _ in range(6)]
    constants = [rng.randrange(field.r) for _ in range(constraints.CONSTANT_WORDS)]
    arrivals = [slots * slot for slots in (0, 21, 83, 84, 139, 278)]
    runs = [
        (schedule.MUL_LATENCY, None, lambda: 0),
        (schedule.MUL_LATENCY_MAX, None, lambda: 0),
        (schedule.MUL_LATENCY, arrivals, lambda: rng.choice([0, 40, 35 * slot])),
    ]
    for latency, arrivals, take in runs:
        try:
            lane = run(table, constants, points, latency, arrivals, take)
            check_results(lane, points, constants, list(range(len(points))))
        except Mismatch as error:
            return "multiplier latency %d: %s" % (latency, error)
    return None


def load_job():
    points_path = CASES / "points_a.memh"
    constants_path = CASES / "constants_a.memh"
    if points_path.exists() and constants_path.exists():
        words = read_memh(points_path)
        size = constraints.VALUES_PER_POINT
        points = [words[i:i + size] for i in range(0, len(words), size)]
        return points, read_memh(constants_path), "tests/cases/points_a.memh"
    rng = random.Random(5)
    points = [[rng.randrange(field.r) for _ in range(constraints.VALUES_PER_POINT)] for _ in range(16)]
    constants = [rng.randrange(field.r) for _ in range(constraints.CONSTANT_WORDS)]
    return points, constants, "16 random points"


def main():
    parser = argparse.ArgumentParser(description="Run the lane schedule on field values.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--read-latency", type=int, default=schedule.READ_LATENCY,
                        help="SRAM request to read data, in cycles")
    parser.add_argument("--mul-latency", type=int, action="append",
                        help="multiplier load to done, in cycles (repeatable)")
    parser.add_argument("--word-bits", type=int, action="append", choices=schedule.ACCEPTED_WORD_BITS,
                        help="multiplier word width (repeatable, default every accepted width)")
    args = parser.parse_args()
    schedule.set_read_latency(args.read_latency)

    # One table, generated at the planned width, runs at every width
    table, _ = schedule.build_table()
    points, constants, source = load_job()
    numbers = list(range(len(points)))
    rng = random.Random(args.seed)
    scenarios = []
    for bits in args.word_bits or schedule.ACCEPTED_WORD_BITS:
        schedule.set_word_bits(bits)
        slot = schedule.SLOT_CYCLES
        for latency in args.mul_latency or [schedule.MUL_LATENCY, schedule.MUL_LATENCY_MAX]:
            scenarios.append((bits, "steady, multiplier latency %d" % latency, latency, None, lambda: 0))
            scenarios.append((bits, "late points, back-pressure, latency %d" % latency, latency,
                              [p * 28 * slot + rng.randrange(0, 42 * slot) for p in range(len(points))],
                              lambda slot=slot: rng.choice([0, 0, 1, 50, 21 * slot, 62 * slot])))
    status = 0
    for bits, name, latency, arrivals, take in scenarios:
        schedule.set_word_bits(bits)
        name = "W = %d, %s" % (bits, name)
        if arrivals:
            arrivals = sorted(arrivals)
        try:
            lane = run(table, constants, points, latency, arrivals, take)
            check_results(lane, points, constants, numbers)
        except Mismatch as error:
            print("FAIL %s: %s" % (name, error))
            status = 1
            continue
        print("pass %-48s %d points of %s" % (name, len(points), source))
        if arrivals is None:
            loads = lane.loads
            per_product = (loads[-1] - loads[0]) / (len(loads) - 1)
            per_point = (lane.results[-1][2] - lane.results[0][2]) / (len(lane.results) - 1)
            first = lane.results[0][2]
            print("     cycles per product %.1f, per point %.1f, first quotient %d cycles after the first request" %
                  (per_product, per_point, first))
    return status


if __name__ == "__main__":
    sys.exit(main())
