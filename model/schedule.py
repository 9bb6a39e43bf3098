#!/usr/bin/env python3
# ============================================================================
# schedule.py : lane schedule generator and schedule ROM writer
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import constraints

ROOT = Path(__file__).resolve().parent.parent
ROM_PATH = ROOT / "rtl" / "lane" / "lane_sched_rom.sv"
SEQ_PATH = ROOT / "rtl" / "lane" / "lane_seq.sv"
LANE_PATH = ROOT / "rtl" / "lane" / "qev_lane.sv"
MONT_PATH = ROOT / "rtl" / "lane" / "lane_mont.sv"

# ============================================================================
# Machine parameters
# ============================================================================

# Multiplier latencies count from the load cycle to the done strobe. The
# schedule is built for MUL_LATENCY_MAX, the multiplier's bound, and the
# executor runs both.
#
# One table serves every accepted word width, since the sequencer spaces the
# same steps one eighth of the width's product period apart. The table is
# generated at the planned width. Its check generates it again at each
# accepted width, which must give the same table, and the executor runs it
# with that width's slot, step and multiplier latencies (set_word_bits).
ACCEPTED_WORD_BITS = (32, 16)
TABLE_WORD_BITS    = 32
PRODUCTS           = 26
STEPS              = 8
READ_LATENCY       = 3
ADD_LATENCY        = 3
REGISTERS          = 6
QUOTIENT_ENTRY     = 5
SCRATCH_FIRST      = 32
SCRATCH_WORDS      = 32
TAIL_SLOTS         = 2


def set_word_bits(bits):
    global WORD_BITS, WORDS, SLOT_CYCLES, STEP_CYCLES, PERIOD_CYCLES, MUL_LATENCY, MUL_LATENCY_MAX
    if bits not in ACCEPTED_WORD_BITS:
        raise SystemExit("schedule: word width %d is not one of %s" % (bits, ACCEPTED_WORD_BITS))
    WORD_BITS       = bits
    WORDS           = 256 // bits
    SLOT_CYCLES     = 2 * WORDS * WORDS + 2 * WORDS
    STEP_CYCLES     = SLOT_CYCLES // STEPS
    PERIOD_CYCLES   = PRODUCTS * SLOT_CYCLES
    MUL_LATENCY     = 2 * WORDS * WORDS + 2 * WORDS + 7
    MUL_LATENCY_MAX = 2 * WORDS * WORDS + 4 * WORDS + 1


set_word_bits(TABLE_WORD_BITS)


# Micro-op kinds and adder functions, as encoded in the ROM
KIND_NONE    = 0
KIND_PRODUCT = 1
KIND_ADDER   = 2
KIND_SPILL   = 3

ALU_ADD     = 0
ALU_SUB     = 1
ALU_SUB_ONE = 2
ALU_PASS    = 3

B_REG   = 0
B_CONST = 1
B_FOLD  = 2
B_NONE  = 3

KIND_NAMES = {KIND_NONE: "none", KIND_PRODUCT: "mul", KIND_ADDER: "add", KIND_SPILL: "spill"}
ALU_NAMES = {ALU_ADD: "add", ALU_SUB: "sub", ALU_SUB_ONE: "sub1", ALU_PASS: "pass"}

# Table format
#
# The table has PRODUCTS slots of SLOT_CYCLES cycles. Each slot has STEPS
# steps, STEP_CYCLES apart, and each step holds at most one micro-op. Step 0
# of every slot loads the product of that slot into the multiplier's waiting
# buffer. The other steps hold adder operations (add, sub, sub-one, pass)
# and spills (register to scratch word).
#
# A step is requested at cycle slot * SLOT_CYCLES + step * STEP_CYCLES of
# the period and issued READ_LATENCY cycles later. The SRAM reads of its
# operands (one point value or scratch word, one constant) are requested in
# the request cycle. At the issue cycle the register file is read, the
# product is loaded, the adder operands are registered, or the spill word is
# written. An adder result is written ADD_LATENCY cycles after issue and a
# product result in the cycle of the multiplier's done strobe.
#
# Operand side A is a register (read port 0) or a point-value macro word.
# Side B is a register (read port 1), a constant, a fold constant (residue
# base plus term) or none. Subtraction is A - B; sub-one is A - 1 with the
# adder's built-in one; pass is A + 0.
#
# A micro-op is tagged as the head (current point) or the tail (previous
# point). Tail micro-ops use registers only, so a bank is released after
# the last read of its point's head. The quotient add is the last tail
# micro-op. When no point is waiting at the end of a period, a drain pass
# runs the tail alone and stops at the quotient add.
#
# Hazard rules
#
# 1. A register operand is read only after its write: ADD_LATENCY + 1 cycles
#    after an adder issue and MUL_LATENCY_MAX + 1 cycles after a product
#    load. Hence no product takes the result of the product just before it.
# 2. A destination register holds no live value from the issue of the
#    micro-op that writes it, so a stall or an early multiplier result never
#    overwrites a value still to be read.
# 3. A scratch word is read by a request after the cycle of its spill.
# 4. At most one point-value or scratch access and one constant read take
#    place per cycle in the active bank.
# 5. The quotient is written into entry QUOTIENT_ENTRY, from which the result
#    port reads it. The first micro-op that writes that entry again waits
#    until the quotient has been taken.



# ============================================================================
# Constraint expressions
# ============================================================================

class Op:
    def __init__(self, name, kind, alu, operands):
        self.name = name
        self.kind = kind
        self.alu = alu
        self.operands = operands
        self.consumers = []


def value(name):
    return ("value", constraints.VALUE_INDEX[name])


def const(address):
    return ("const", address)


def fold(term):
    return ("fold", term)


def result(name):
    return ("op", name)


def quotient_ops():
    ops = []

    def mul(name, a, b):
        ops.append(Op(name, KIND_PRODUCT, None, [a, b]))

    def add(name, a, b):
        ops.append(Op(name, KIND_ADDER, ALU_ADD, [a, b]))

    def sub(name, a, b):
        ops.append(Op(name, KIND_ADDER, ALU_SUB, [a, b]))

    # A pass copies a point value into a register for an operation that
    # takes two point values, since one macro gives one word per cycle
    def copy(name, a):
        ops.append(Op(name, KIND_ADDER, ALU_PASS, [a, ("none", 0)]))

    # Gate
    copy("copy_b1", value("b"))
    mul("gate_qmb", value("q_m"), result("copy_b1"))
    add("gate_inner", result("gate_qmb"), value("q_l"))
    mul("gate_a", value("a"), result("gate_inner"))
    copy("copy_b2", value("b"))
    mul("gate_qrb", value("q_r"), result("copy_b2"))
    copy("copy_c", value("c"))
    mul("gate_qoc", value("q_o"), result("copy_c"))
    add("gate_sum1", result("gate_a"), result("gate_qrb"))
    add("gate_sum2", result("gate_sum1"), result("gate_qoc"))
    add("gate_sum3", result("gate_sum2"), value("q_c"))
    add("t0", result("gate_sum3"), value("pi"))

    # Permutation
    beta = const(constraints.BETA)
    gamma = const(constraints.GAMMA)
    mul("perm_bx", value("x"), beta)
    mul("perm_bk1x", value("x"), const(constraints.BETA_K1))
    mul("perm_bk2x", value("x"), const(constraints.BETA_K2))
    mul("perm_bs1", value("sigma1"), beta)
    mul("perm_bs2", value("sigma2"), beta)
    mul("perm_bs3", value("sigma3"), beta)
    add("perm_ag", value("a"), gamma)
    add("perm_bg", value("b"), gamma)
    add("perm_cg", value("c"), gamma)
    add("perm_left1", result("perm_ag"), result("perm_bx"))
    add("perm_left2", result("perm_bg"), result("perm_bk1x"))
    add("perm_left3", result("perm_cg"), result("perm_bk2x"))
    add("perm_right1", result("perm_ag"), result("perm_bs1"))
    add("perm_right2", result("perm_bg"), result("perm_bs2"))
    add("perm_right3", result("perm_cg"), result("perm_bs3"))
    mul("perm_zl1", value("z"), result("perm_left1"))
    mul("perm_l23", result("perm_left2"), result("perm_left3"))
    mul("perm_num", result("perm_zl1"), result("perm_l23"))
    mul("perm_zr1", value("z_w"), result("perm_right1"))
    mul("perm_r23", result("perm_right2"), result("perm_right3"))
    mul("perm_den", result("perm_zr1"), result("perm_r23"))
    sub("t1", result("perm_num"), result("perm_den"))

    # First Lagrange term
    ops.append(Op("lag_zm1", KIND_ADDER, ALU_SUB_ONE, [value("z"), ("one", 0)]))
    mul("t2", value("l1"), result("lag_zm1"))

    # Lookup
    add("look_bf", value("f"), beta)
    add("look_bt", value("t"), beta)
    copy("copy_phi1", value("phi"))
    sub("look_dphi", value("phi_w"), result("copy_phi1"))
    mul("look_p1", result("look_dphi"), result("look_bf"))
    mul("look_p2", result("look_p1"), result("look_bt"))
    mul("look_mbf", value("m"), result("look_bf"))
    sub("look_u", result("look_mbf"), result("look_bt"))
    add("t3", result("look_p2"), result("look_u"))
    copy("copy_phi2", value("phi"))
    mul("t4", value("l1"), result("copy_phi2"))

    # Fold products; their sum is chained in issue order by the scheduler
    for k in range(constraints.TERMS):
        mul("fold%d" % k, result("t%d" % k), fold(k))
    return ops


# ============================================================================
# Scheduler
# ============================================================================

class ScheduleError(Exception):
    pass


HEAD_POSITIONS = PRODUCTS * STEPS
ALL_POSITIONS = (PRODUCTS + TAIL_SLOTS) * STEPS
NEVER = 1 << 30


def issue_time(position):
    slot, step = divmod(position, STEPS)
    return slot * SLOT_CYCLES + step * STEP_CYCLES + READ_LATENCY


def ready_time(kind, time):
    return time + (MUL_LATENCY_MAX if kind == KIND_PRODUCT else ADD_LATENCY) + 1


class Scheduler:
    def __init__(self, reserved_positions=(), reserved_registers=None):
        self.ops = {}
        self.order = []
        for op in quotient_ops():
            self.add_op(op)
        self.reserved_positions = set(reserved_positions)
        self.reserved_registers = dict(reserved_registers or {})
        self.position = {}
        self.spill_position = {}
        self.scratch = {}
        self.register = {}

    def add_op(self, op):
        self.ops[op.name] = op
        self.order.append(op.name)

    def link(self):
        for op in self.ops.values():
            op.consumers = []
        for name in self.order:
            for kind, source in self.ops[name].operands:
                if kind == "op":
                    self.ops[source].consumers.append(name)

    def time(self, name):
        return issue_time(self.position[name])

    def ready(self, name):
        return ready_time(self.ops[name].kind, self.time(name))

    def run(self):
        self.link()
        self.order_products()
        self.chain_fold_sum()
        self.place_adds()
        self.allocate()
        return self.entries()

    # ------------------------------------------------------------------
    # Product order: consumers of earlier products first, then by height
    # ------------------------------------------------------------------

    def height(self, name):
        op = self.ops[name]
        below = max((self.height(c) for c in op.consumers), default=0)
        return below + (1 if op.kind == KIND_PRODUCT else 0)

    def product_ancestors(self, name, adds=0):
        found = []
        for kind, source in self.ops[name].operands:
            if kind != "op":
                continue
            if self.ops[source].kind == KIND_PRODUCT:
                found.append((source, adds))
            else:
                found += self.product_ancestors(source, adds + 1)
        return found

    def order_products(self):
        products = [n for n in self.order if self.ops[n].kind == KIND_PRODUCT]
        slot_of = {}
        for slot in range(PRODUCTS):
            best = None
            for name in products:
                if name in slot_of:
                    continue
                ancestors = self.product_ancestors(name)
                if any(a not in slot_of for a, _ in ancestors):
                    continue
                # A product result is back in the slot after next's issue;
                # longer add chains take one more slot
                earliest = max((slot_of[a] + (2 if adds <= 4 else 3) for a, adds in ancestors), default=0)
                if earliest > slot:
                    continue
                key = (bool(ancestors), self.height(name), slot - earliest, -products.index(name))
                if best is None or key > best[0]:
                    best = (key, name)
            if best is None:
                raise ScheduleError("no product is ready for slot %d" % slot)
            slot_of[best[1]] = slot
            self.position[best[1]] = slot * STEPS
        self.product_order = sorted(slot_of, key=slot_of.get)

    def chain_fold_sum(self):
        folds = [n for n in self.product_order if n.startswith("fold")]
        total = result(folds[0])
        for index, name in enumerate(folds[1:]):
            last = index == len(folds) - 2
            sum_name = "quotient" if last else "fold_sum%d" % (index + 1)
            self.add_op(Op(sum_name, KIND_ADDER, ALU_ADD, [total, result(name)]))
            total = result(sum_name)
        self.link()

    # ------------------------------------------------------------------
    # Adder operations: earliest deadline first
    # ------------------------------------------------------------------

    def is_leaf(self, name):
        for kind, source in self.ops[name].operands:
            if kind == "op" and not self.is_leaf(source):
                return False
        return self.ops[name].kind != KIND_PRODUCT

    def deadline(self, name):
        op = self.ops[name]
        if op.kind == KIND_PRODUCT:
            return self.time(name)
        if not op.consumers:
            return NEVER
        return min(self.deadline(c) for c in op.consumers) - ADD_LATENCY - 1

    def operands_ready(self, name, time, head):
        for kind, source in self.ops[name].operands:
            if kind == "value" and not head:
                return False
            if kind == "op":
                if source not in self.position or self.ready(source) > time:
                    return False
        return True

    def free_position(self, position):
        if position in self.reserved_positions:
            return False
        if position < HEAD_POSITIONS and position % STEPS == 0:
            return False
        return position not in self.position.values() and position not in self.spill_position.values()

    def place_adds(self):
        adds = [n for n in self.order if self.ops[n].kind == KIND_ADDER]
        for position in range(ALL_POSITIONS):
            if not self.free_position(position):
                continue
            time = issue_time(position)
            head = position < HEAD_POSITIONS
            best = None
            for name in adds:
                if name in self.position or not self.operands_ready(name, time, head):
                    continue
                deadline = self.deadline(name)
                slack = deadline - time
                if self.ops[name].alu == ALU_PASS:
                    eligible = slack < 2 * STEP_CYCLES
                elif self.is_leaf(name):
                    eligible = slack < SLOT_CYCLES
                else:
                    eligible = True
                if eligible and (best is None or deadline < best[0]):
                    best = (deadline, name)
            if best is not None:
                self.position[best[1]] = position
        for name in adds:
            if name not in self.position:
                raise ScheduleError("%s found no step" % name)
            if self.time(name) > self.deadline(name):
                raise ScheduleError("%s misses its deadline" % name)

    # ------------------------------------------------------------------
    # Register allocation: linear scan with spills to scratch
    # ------------------------------------------------------------------

    def roles(self, name):
        # For each operand: 'reg' (register only), 'any' (register or macro), or None.
        op = self.ops[name]
        tail = self.position[name] >= HEAD_POSITIONS
        kinds = [k for k, _ in op.operands]
        roles = []
        for index, (kind, source) in enumerate(op.operands):
            if kind != "op":
                roles.append(None)
                continue
            other = kinds[1 - index] if len(kinds) > 1 else "none"
            if tail:
                role = "reg"
            elif op.alu == ALU_SUB and index == 1:
                role = "reg"
            elif op.alu == ALU_SUB and index == 0:
                role = "any" if op.operands[1][0] == "op" else "reg"
            elif other in ("const", "fold", "one", "none"):
                role = "any"
            elif other == "value":
                role = "reg"
            else:
                partner = op.operands[1 - index][1]
                role = "any" if self.time(source) < self.time(partner) else "reg"
            roles.append(role)
        return roles

    def uses(self, name):
        found = []
        for consumer in self.ops[name].consumers:
            roles = self.roles(consumer)
            for (kind, source), role in zip(self.ops[consumer].operands, roles):
                if kind == "op" and source == name:
                    found.append((self.time(consumer), role, consumer))
        return sorted(found)

    def quotient_hold(self):
        start = self.time("quotient")
        return start, start + ADD_LATENCY + 2

    def allocate(self):
        values = sorted(self.order, key=self.time)
        holder = {}
        free_at = {}
        for register, until in self.reserved_registers.items():
            holder[register] = "previous"
            free_at[register] = until
        quotient_start, _ = self.quotient_hold()
        scratch_free_at = {address: 0 for address in range(SCRATCH_FIRST, SCRATCH_FIRST + SCRATCH_WORDS)}

        for name in values:
            start = self.time(name)
            uses = self.uses(name)
            end = uses[-1][0] if uses else self.quotient_hold()[1]
            for register in list(holder):
                if free_at[register] < start:
                    del holder[register]

            if name == "quotient":
                if QUOTIENT_ENTRY in holder:
                    raise ScheduleError("entry %d is busy at the quotient" % QUOTIENT_ENTRY)
                choice = QUOTIENT_ENTRY
            else:
                free = [r for r in range(REGISTERS) if r not in holder]
                if end >= quotient_start and QUOTIENT_ENTRY in free:
                    free.remove(QUOTIENT_ENTRY)
                if not free:
                    free = [self.spill_for(name, start, holder, free_at, scratch_free_at, quotient_start)]
                choice = free[0]
            holder[choice] = name
            free_at[choice] = end
            self.register[name] = choice

    def spill_for(self, name, start, holder, free_at, scratch_free_at, quotient_start):
        best = None
        for register, victim in holder.items():
            if victim == "previous":
                continue
            if register == QUOTIENT_ENTRY and self.time(name) <= quotient_start <= free_at[register]:
                continue
            position = self.spill_slot(victim, start)
            if position is None:
                continue
            spill_time = issue_time(position)
            later = [u for u in self.uses(victim) if u[0] > spill_time]
            if any(role != "any" for _, role, _ in later):
                continue
            next_use = later[0][0]
            if best is None or next_use > best[0]:
                best = (next_use, register, victim, position)
        if best is None:
            raise ScheduleError("no register for %s at position %d and nothing to spill" %
                                (name, self.position[name]))
        _, register, victim, position = best
        spill_time = issue_time(position)
        last_use = self.uses(victim)[-1][0]
        address = None
        for candidate, free_time in sorted(scratch_free_at.items()):
            if free_time < spill_time:
                address = candidate
                break
        if address is None:
            raise ScheduleError("scratch words run out")
        scratch_free_at[address] = last_use - READ_LATENCY
        self.spill_position[victim] = position
        self.scratch[victim] = address
        return register

    def spill_slot(self, victim, before):
        # Latest free head step after the victim is written and before the register is needed.
        earliest = self.ready(victim)
        for position in range(min(HEAD_POSITIONS, ALL_POSITIONS) - 1, -1, -1):
            time = issue_time(position)
            if time >= before or time < earliest:
                continue
            if self.free_position(position):
                return position
        return None

    # ------------------------------------------------------------------
    # Table entries
    # ------------------------------------------------------------------

    def place(self, operand, time):
        kind, source = operand
        if kind == "value":
            return ("mem", source)
        if kind == "op":
            if source in self.spill_position and issue_time(self.spill_position[source]) < time:
                return ("mem", self.scratch[source])
            return ("reg", self.register[source])
        return (kind, source)

    def sides(self, name):
        op = self.ops[name]
        time = self.time(name)
        places = [self.place(o, time) for o in op.operands]
        if op.alu in (ALU_SUB, ALU_SUB_ONE, ALU_PASS):
            orders = [(0, 1)]
        else:
            orders = [(0, 1), (1, 0)]
        for first, second in orders:
            side_a, side_b = places[first], places[second]
            if side_a[0] not in ("reg", "mem"):
                continue
            if op.alu == ALU_SUB_ONE:
                if side_b[0] == "one":
                    return side_a, ("none", 0), [op.operands[first], op.operands[second]]
                continue
            if op.alu == ALU_PASS:
                return side_a, ("none", 0), [op.operands[first], op.operands[second]]
            if side_b[0] in ("reg", "const", "fold"):
                return side_a, side_b, [op.operands[first], op.operands[second]]
        raise ScheduleError("operands of %s cannot be read together: %s" % (name, places))

    def entries(self):
        entries = {}
        for name in self.order:
            op = self.ops[name]
            side_a, side_b, reads = self.sides(name)
            position = self.position[name]
            entries[position] = {
                "kind": op.kind, "alu": op.alu if op.alu is not None else ALU_ADD, "name": name,
                "tail": position >= HEAD_POSITIONS, "side_a": side_a, "side_b": side_b,
                "dest": self.register[name], "reads": reads, "emit": name == "quotient",
            }
        for name, position in self.spill_position.items():
            entries[position] = {
                "kind": KIND_SPILL, "alu": ALU_ADD, "name": name, "tail": False,
                "side_a": ("reg", self.register[name]), "side_b": ("none", 0), "dest": 0,
                "scratch": self.scratch[name], "reads": [result(name)], "emit": False,
            }
        return entries


# ============================================================================
# Table assembly
# ============================================================================

def build_table():
    # Schedule one point, then again with the previous point's tail in place.
    reserved_positions = set()
    reserved_registers = {}
    for _ in range(8):
        scheduler = Scheduler(reserved_positions, reserved_registers)
        entries = scheduler.run()
        tail_positions = {p - HEAD_POSITIONS for p in entries if p >= HEAD_POSITIONS}
        tail_registers = tail_holds(scheduler)
        if tail_positions == reserved_positions and tail_registers == reserved_registers:
            table = fold_table(entries)
            mark_flags(table)
            return table, scheduler
        reserved_positions = tail_positions
        reserved_registers = tail_registers
    raise ScheduleError("the wrapped schedule did not settle")


def tail_holds(scheduler):
    # Registers held into the next period, with the cycle of that period after which they are free.
    holds = {}
    for name in scheduler.order:
        uses = scheduler.uses(name)
        end = uses[-1][0] if uses else scheduler.quotient_hold()[1]
        if name in scheduler.spill_position:
            continue
        if end >= PERIOD_CYCLES:
            register = scheduler.register[name]
            holds[register] = max(holds.get(register, 0), end - PERIOD_CYCLES)
    return holds


def fold_table(entries):
    table = [None] * HEAD_POSITIONS
    for position, entry in entries.items():
        index = position % HEAD_POSITIONS
        if table[index] is not None:
            raise ScheduleError("head and tail meet at position %d" % index)
        table[index] = entry
    return table


def mark_flags(table):
    size = len(table)
    for entry in table:
        if entry is not None:
            entry["wait_emit"] = False
            entry["release"] = False

    # Release the bank after the head's last macro access
    last = max(i for i, e in enumerate(table) if e is not None and not e["tail"] and
               (e["kind"] == KIND_SPILL or e["side_a"][0] == "mem" or e["side_b"][0] in ("const", "fold")))
    table[last]["release"] = True

    # The quotient add waits for the result port, and so does the next
    # micro-op that writes the quotient entry
    emit = [i for i, e in enumerate(table) if e is not None and e["emit"]][0]
    table[emit]["wait_emit"] = True
    for offset in range(1, size):
        index = (emit + offset) % size
        entry = table[index]
        if entry is not None and entry["kind"] != KIND_SPILL and entry["dest"] == QUOTIENT_ENTRY:
            entry["wait_emit"] = True
            break


def tail_end(table):
    # Position of the last tail micro-op, the quotient add; a drain pass stops there.
    tails = [i for i, e in enumerate(table) if e is not None and e["tail"]]
    if not table[max(tails)]["emit"]:
        raise ScheduleError("the quotient add is not the last tail micro-op")
    return max(tails)


# ============================================================================
# ROM encoding
# ============================================================================

FIELDS = [
    # name        bits
    ("kind",      2),
    ("tail",      1),
    ("alu",       2),
    ("a_mem",     1),
    ("a_reg",     3),
    ("a_addr",    6),
    ("b_sel",     2),
    ("b_reg",     3),
    ("b_addr",    6),
    ("dest",      3),
    ("wait_emit", 1),
    ("emit",      1),
    ("release",   1),
]
WORD_WIDTH = sum(bits for _, bits in FIELDS)


def encode_fields(entry):
    if entry is None:
        return {name: 0 for name, _ in FIELDS}
    side_a = entry["side_a"]
    side_b = entry["side_b"]
    fields = {
        "kind": entry["kind"],
        "tail": int(entry["tail"]),
        "alu": entry["alu"],
        "a_mem": int(side_a[0] == "mem"),
        "a_reg": side_a[1] if side_a[0] == "reg" else 0,
        "a_addr": side_a[1] if side_a[0] == "mem" else 0,
        "b_sel": {"reg": B_REG, "const": B_CONST, "fold": B_FOLD}.get(side_b[0], B_NONE),
        "b_reg": side_b[1] if side_b[0] == "reg" else 0,
        "b_addr": side_b[1] if side_b[0] in ("const", "fold") else 0,
        "dest": entry["dest"] if entry["kind"] in (KIND_PRODUCT, KIND_ADDER) else 0,
        "wait_emit": int(entry["wait_emit"]),
        "emit": int(entry["emit"]),
        "release": int(entry["release"]),
    }
    if entry["kind"] == KIND_SPILL:
        fields["a_addr"] = entry["scratch"]
    return fields


def encode(entry):
    fields = encode_fields(entry)
    word = 0
    for name, bits in FIELDS:
        if fields[name] >= (1 << bits):
            raise ScheduleError("field %s out of range" % name)
        word = (word << bits) | fields[name]
    return word


def describe(entry):
    if entry is None:
        return "-"

    def place(p):
        kind, where = p
        if kind == "reg":
            return "r%d" % where
        if kind == "mem":
            return "m%d" % where
        if kind == "const":
            return "c%d" % where
        if kind == "fold":
            return "fold%d" % where
        return kind
    flags = [f for f in ("wait_emit", "emit", "release") if entry.get(f)]
    tag = "tail " if entry["tail"] else ""
    if entry["kind"] == KIND_SPILL:
        text = "spill r%d -> m%d" % (entry["side_a"][1], entry["scratch"])
    elif entry["kind"] == KIND_PRODUCT:
        text = "mul  %s * %s -> r%d" % (place(entry["side_a"]), place(entry["side_b"]), entry["dest"])
    else:
        text = "%-4s %s, %s -> r%d" % (ALU_NAMES[entry["alu"]], place(entry["side_a"]),
                                       place(entry["side_b"]), entry["dest"])
    return "%s%-30s %-14s %s" % (tag, text, entry["name"], " ".join(flags))


def rom_text(table):
    lines = []
    lines.append("// " + "=" * 76)
    lines.append("// lane_sched_rom.sv : fixed schedule of one point, generated")
    lines.append("// " + "=" * 76)
    lines.append("// Generated by model/schedule.py. Do not edit; run model/schedule.py to rewrite.")
    lines.append("")
    lines.append("module lane_sched_rom (")
    lines.append("  input  logic [%d:0] index," % (index_bits() - 1))
    lines.append("  output logic [%d:0] word" % (WORD_WIDTH - 1))
    lines.append(");")
    lines.append("")
    lines.append("  // Word fields, most significant first")
    position = WORD_WIDTH
    for name, bits in FIELDS:
        high = position - 1
        low = position - bits
        lines.append("  //   %-10s [%d:%d]" % (name, high, low))
        position = low
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    case (index)")
    for index, entry in enumerate(table):
        if entry is None:
            continue
        slot, step = divmod(index, STEPS)
        lines.append("      %d'd%-3d: word = %d'h%0*x;  // slot %2d step %d %s" % (
            index_bits(), index, WORD_WIDTH, (WORD_WIDTH + 3) // 4, encode(entry), slot, step,
            describe(entry).rstrip()))
    lines.append("      default: word = '0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def set_read_latency(cycles):
    global READ_LATENCY
    if not 1 <= cycles < STEP_CYCLES - ADD_LATENCY:
        raise SystemExit("schedule: read latency %d does not fit a step" % cycles)
    READ_LATENCY = cycles


def index_bits():
    return (PRODUCTS * STEPS - 1).bit_length()


def table_text(table):
    lines = ["slot step  micro-op"]
    for index, entry in enumerate(table):
        if entry is None:
            continue
        slot, step = divmod(index, STEPS)
        lines.append("%4d %4d  %s" % (slot, step, describe(entry)))
    return "\n".join(lines) + "\n"


def summary(table):
    kinds = {}
    for entry in table:
        if entry is None:
            continue
        key = KIND_NAMES[entry["kind"]]
        if entry["kind"] == KIND_ADDER and entry["alu"] == ALU_PASS:
            key = "reload"
        kinds[key] = kinds.get(key, 0) + 1
    return kinds


def clog2(value):
    return (value - 1).bit_length()


def evaluate(expression, values):
    # An integer expression of SystemVerilog, or None where it is not one
    expression = expression.strip().replace("$clog2", "clog2").replace("/", "//")
    if re.search(r"[^\w\s+\-*/()]", expression):
        return None
    try:
        return eval(expression, {"__builtins__": {}, "clog2": clog2}, dict(values))
    except (NameError, SyntaxError, TypeError, ZeroDivisionError):
        return None


def integer_parameters(text, overrides):
    # Integer parameters and localparams of one module, in declaration order.
    # The overrides are the values that the instantiating module passes.
    values = {}
    for kind, name, expression in re.findall(r"\b(parameter|localparam)\s+int\s+(\w+)\s*=\s*([^;,\n]+)", text):
        if kind == "parameter" and name in overrides:
            values[name] = overrides[name]
        elif evaluate(expression, values) is not None:
            values[name] = evaluate(expression, values)
    return values


def instance_overrides(text, module, values):
    # Parameter values that the lane passes to one of its submodules
    found = re.search(r"\b%s\s*#\s*\((.*?)\)\s*u_\w+\s*\(" % module, text, re.S)
    if found is None:
        return {}
    passed = {}
    for name, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(1)):
        passed[name] = evaluate(expression, values)
    return passed


def rtl_mismatches():
    # Schedule constants that the sequencer, the multiplier and the lane top
    # derive from WORD_BITS, elaborated for every accepted width.
    lane_text = LANE_PATH.read_text()
    seq_text = SEQ_PATH.read_text()
    mont_text = MONT_PATH.read_text()
    problems = []
    for bits in ACCEPTED_WORD_BITS:
        set_word_bits(bits)
        lane = integer_parameters(lane_text, {"WORD_BITS": bits})
        seq = integer_parameters(seq_text, instance_overrides(lane_text, "lane_seq", lane))
        mont = integer_parameters(mont_text, instance_overrides(lane_text, "lane_mont", lane))
        expected = [
            (LANE_PATH, lane, "READ_LATENCY", READ_LATENCY),
            (SEQ_PATH, seq, "READ_LATENCY", READ_LATENCY),
            (SEQ_PATH, seq, "SLOTS", PRODUCTS),
            (SEQ_PATH, seq, "STEPS", STEPS),
            (SEQ_PATH, seq, "STEP_CYCLES", STEP_CYCLES),
            (MONT_PATH, mont, "PERIOD", SLOT_CYCLES),
        ]
        for path, values, name, number in expected:
            if values.get(name) != number:
                problems.append("%s: %s is %s, not %d, in a lane of WORD_BITS = %d" %
                                (path.name, name, values.get(name), number, bits))
    set_word_bits(TABLE_WORD_BITS)
    return problems


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Generate the lane schedule ROM.")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 when the committed ROM differs from a fresh one")
    parser.add_argument("--table", action="store_true", help="print the table")
    parser.add_argument("--out", default=str(ROM_PATH), help="ROM file to write or check")
    parser.add_argument("--read-latency", type=int, default=READ_LATENCY,
                        help="SRAM request to read data, in cycles")
    args = parser.parse_args()
    set_read_latency(args.read_latency)

    try:
        table, _ = build_table()
    except ScheduleError as error:
        print("schedule: %s" % error, file=sys.stderr)
        return 1
    text = rom_text(table)

    # At every accepted width the generator must give the same table, and the
    # executor runs it with value tags and fails on any hazard
    import executor
    for bits in ACCEPTED_WORD_BITS:
        set_word_bits(bits)
        try:
            same = rom_text(build_table()[0]) == text
        except ScheduleError as error:
            print("schedule: WORD_BITS = %d: %s" % (bits, error), file=sys.stderr)
            return 1
        if not same:
            print("schedule: WORD_BITS = %d gives another table" % bits, file=sys.stderr)
            return 1
        fault = executor.verify(table)
        if fault is not None:
            print("schedule: WORD_BITS = %d: hazard: %s" % (bits, fault), file=sys.stderr)
            return 1
    set_word_bits(TABLE_WORD_BITS)

    if args.table:
        sys.stdout.write(table_text(table))
        print("micro-ops: %s, drain pass ends at position %d" % (summary(table), tail_end(table)))

    out = Path(args.out)
    if args.check:
        if not out.exists():
            print("schedule: %s is missing" % out, file=sys.stderr)
            return 1
        if out.read_text() != text:
            print("schedule: %s differs from the generator's output" % out, file=sys.stderr)
            return 1
        problems = rtl_mismatches()
        for problem in problems:
            print("schedule: %s" % problem, file=sys.stderr)
        if problems:
            return 1
        print("schedule: %s matches" % out)
        return 0
    out.write_text(text)
    print("schedule: wrote %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
