#!/usr/bin/env python3
"""Write the testbench cases in tests/cases from the reference model."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pea_model as model
from pea_model import (CLUSTERS, PES, OP_NOP, OP_ADD, OP_SUB, OP_MUL, OP_MAC, OP_ACC,
                       OP_SHL, OP_SHR, OP_MIN, OP_MAX, OP_CEQ, OP_SEL,
                       SOURCE_REGISTER, SOURCE_MEMORY, SOURCE_SWITCH, SOURCE_IMMEDIATE,
                       SELECT_WEST, SELECT_EAST, SELECT_INGRESS0, SELECT_INGRESS1,
                       SPACE_CONTEXT, SPACE_DATA, SPACE_SLOT_TABLE, SPACE_ISSUE,
                       context_word, slot_word, issue_entry, map_register)

GENERATOR = "model/make_cases.py"

# Register map
ID = 0x00
STATUS = 0x04
COMMAND = 0x08
IRQ_STATUS = 0x0C
IRQ_ENABLE = 0x10
RUN_RANGE = 0x14
RUN_REPEAT = 0x18
LOAD_ADDR = 0x1C
LOAD_DATA_LO = 0x20
LOAD_DATA_HI = 0x24
OFFLOAD_ADDR = 0x28
OFFLOAD_COUNT = 0x2C
OFFLOAD_DATA = 0x30
INGRESS_MAP0 = 0x34
INGRESS_MAP1 = 0x38
EGRESS_MAP0 = 0x3C
EGRESS_MAP1 = 0x40
RUN_SLOTS = 0x44
RUN_HOLDS = 0x48

ID_VALUE = 0x50454131
STATUS_BUSY = 0x1
STATUS_RUNNING = 0x2
STATUS_OFFLOADING = 0x4
STATUS_CORE_READY = 0x8
IRQ_RUN_DONE = 0x1
IRQ_OFFLOAD_DONE = 0x2
IRQ_ERROR = 0x4
IRQ_INGRESS_LAST = 0x8
COMMAND_RUN = 1
COMMAND_OFFLOAD = 2
OKAY = 0
SLVERR = 2

# Script operations, as the testbench decodes them
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_READ_ERROR = 3
OP_LOAD_HI = 4
OP_WAIT = 5
OP_POLL = 6
OP_STREAM = 7
OP_RUN_WAIT = 9
OP_OFFLOAD = 10
OP_OFFLOAD_READ = 11
OP_MARK = 12
OP_MODE = 13
OP_IRQ = 14
OP_READ_MIN = 15
OP_FRAMES = 16
OP_STALL = 17
OP_OFFLOAD_EITHER = 18

NO_CHECK = 0xFFFFFFFF


class Case:
    """One bench run: its script, its ingress beats and what the model expects."""

    def __init__(self, name, seed, revision="A0"):
        self.name = name
        self.random = random.Random(seed)
        self.array = model.Array(revision)
        self.script = []
        self.ingress = []
        self.egress = []
        self.offload_samples = []
        self.load_address = 0
        self.load_low = 0
        self.maps = (0, 0, 0, 0)
        self.noise = False

    # Script steps

    def op(self, operation, a=0, b=0, c=0, comment=""):
        self.script.append((operation, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, comment))

    def write(self, address, data, strobes=0xF, response=OKAY, comment=""):
        self.op(OP_WRITE, address, data, strobes | (response << 4), comment)

    def read(self, address, value, mask=0xFFFFFFFF, comment=""):
        self.op(OP_READ, address, value, mask, comment)

    def read_error(self, address, comment=""):
        self.op(OP_READ_ERROR, address, comment=comment)

    def poll(self, address, value, mask, comment=""):
        self.op(OP_POLL, address, value, mask, comment)

    def mark(self, number, a=0, b=0, comment=""):
        self.op(OP_MARK, number, a, b, comment)

    def mode(self, gap_percent=0, stall_percent=0, burst=1, comment=""):
        self.op(OP_MODE, gap_percent, stall_percent, burst, comment)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def irq(self, level):
        self.op(OP_IRQ, level)

    # Load window

    def load(self, space, word, data, cluster=None, pe=0):
        self.array.load(space, word, data, cluster, pe)
        self.op(OP_LOAD_HI, self.prepare_load(space, word, data, cluster, pe))

    def prepare_load(self, space, word, data, cluster=None, pe=0):
        """Write LOAD_ADDR and LOAD_DATA_LO for a load; returns the LOAD_DATA_HI word.

        The model is left as it is, for the caller to load.
        """
        if self.noise:
            # fields that the load window ignores for this space
            if space == SPACE_ISSUE:
                cluster = self.random.choice([None, self.random.randrange(8)])
                pe = self.random.randrange(4)
                data = (data & 7) | (self.random.getrandbits(61) << 3)
            elif space == SPACE_SLOT_TABLE:
                data = (data & 0xFFFFFFFF) | (self.random.getrandbits(32) << 32)
            elif space == SPACE_DATA and self.random.random() < 0.5:
                word |= 0x80
        address = (word & 0xFF) | ((pe & 3) << 8) | ((space & 3) << 10)
        if cluster is None:
            address |= 1 << 15
        else:
            address |= (cluster & 7) << 12
        if address != self.load_address:
            self.write(LOAD_ADDR, address, comment="load address")
        low = data & 0xFFFFFFFF
        if low != self.load_low:
            self.write(LOAD_DATA_LO, low)
            self.load_low = low
        self.load_address = (address & ~0xFF) | ((address + 1) & 0xFF)
        return (data >> 32) & 0xFFFFFFFF

    def load_context(self, slot, pe, word, cluster=None):
        self.load(SPACE_CONTEXT, slot, word, cluster, pe)

    def load_slot_table(self, slot, word, cluster=None):
        self.load(SPACE_SLOT_TABLE, slot, word, cluster)

    def load_issue(self, slot, entry):
        self.load(SPACE_ISSUE, slot, entry)

    def load_row(self, row, samples, pe, cluster=None):
        data = 0
        for lane, sample in enumerate(samples):
            data |= (sample & 0xFFFF) << (16 * lane)
        self.load(SPACE_DATA, row, data, cluster, pe)

    def load_random_rows(self, rows, pes=range(PES), cluster=None, low=-32768, high=32767):
        for pe in pes:
            for row in rows:
                self.load_row(row, [self.random.randint(low, high) for _ in range(4)], pe, cluster)

    def set_maps(self, ingress, egress):
        """ingress and egress are eight (lane0, lane1) pairs, one a cluster."""
        values = (map_register(ingress[:4]), map_register(ingress[4:]),
                  map_register(egress[:4]), map_register(egress[4:]))
        for address, value, old in zip((INGRESS_MAP0, INGRESS_MAP1, EGRESS_MAP0, EGRESS_MAP1),
                                       values, self.maps):
            if value != old:
                self.write(address, value)
        self.maps = values
        self.array.set_maps(*values)

    def random_maps(self):
        ingress = [(self.random.randrange(8), self.random.randrange(8)) for _ in range(CLUSTERS)]
        egress = [(self.random.randrange(8), self.random.randrange(8)) for _ in range(CLUSTERS)]
        self.set_maps(ingress, egress)

    def forget_registers(self):
        """The register file of the slave after its reset."""
        self.load_address = 0
        self.load_low = 0
        self.maps = (0, 0, 0, 0)
        self.array.set_maps(0, 0, 0, 0)

    # Streams and runs

    def make_beats(self, count, low=-32768, high=32767, last_every=0):
        beats = []
        for index in range(count):
            data = 0
            for lane in range(8):
                data |= (self.random.randint(low, high) & 0xFFFF) << (16 * lane)
            last = 1 if last_every and (len(self.ingress) + index) % last_every == last_every - 1 else 0
            beats.append((data, last))
        return beats

    def offer(self, beats):
        """Append beats to the ingress file and let the source send them."""
        self.ingress += beats
        self.op(OP_STREAM, len(beats), 0, comment="offer %d ingress beats" % len(beats))

    def start_run(self, start, end, repeat=0, beat_range=(-32768, 32767), last_every=0,
                  already_offered=0, command_strobes=0xF):
        """Write the run registers, offer its beats and send RUN.

        Returns the model's outcome for the whole run; the model state moves on
        as if the run completes.
        """
        needed = self.array.beats_needed(start, end, repeat)
        fresh = self.make_beats(needed - already_offered, *beat_range, last_every=last_every)
        pending = self.ingress[len(self.ingress) - already_offered:] if already_offered else []
        self.write(RUN_RANGE, (start & 0xFF) | ((end & 0xFF) << 8), comment="run range")
        self.write(RUN_REPEAT, repeat)
        outcome = self.array.run(start, end, repeat, pending + fresh)
        self.ingress += fresh
        self.op(OP_STREAM, len(fresh), len(outcome.egress),
                comment="%d ingress beats, %d egress beats" % (len(fresh), len(outcome.egress)))
        self.egress += outcome.egress
        self.write(COMMAND, COMMAND_RUN, strobes=command_strobes,
                   comment="RUN %d..%d repeat %d" % (start, end, repeat))
        return outcome

    def wait_run(self, outcome, check_slots=True):
        flags = 2 | int(outcome.ingress_last)
        self.op(OP_RUN_WAIT, outcome.slots if check_slots else NO_CHECK, flags,
                comment="run done after %d slots" % outcome.slots)

    def run(self, start, end, repeat=0, **options):
        outcome = self.start_run(start, end, repeat, **options)
        self.wait_run(outcome)
        return outcome

    def offload(self, cluster, pe, address, count):
        samples = self.array.offload(cluster, pe, address, count)
        self.op(OP_OFFLOAD, (address & 0x1FF) | (pe << 12) | (cluster << 16), count,
                comment="offload cluster %d PE %d from %d" % (cluster, pe, address))
        self.op(OP_OFFLOAD_READ, count, len(self.offload_samples))
        self.offload_samples += samples

    # Output

    def save(self, folder):
        self.op(OP_END)
        source = self.name if self.array.revision == "A0" else "%s, %s model" % (self.name, self.array.revision)
        header = "// Generated by %s (case %s); do not edit.\n" % (GENERATOR, source)
        with open(os.path.join(folder, self.name + ".script.hex"), "w") as handle:
            handle.write(header)
            for operation, a, b, c, comment in self.script:
                line = "%08x%08x%08x%08x" % (operation, a, b, c)
                handle.write(line + (" // " + comment if comment else "") + "\n")
        for suffix, beats in (("ingress", self.ingress), ("egress", self.egress)):
            with open(os.path.join(folder, "%s.%s.hex" % (self.name, suffix)), "w") as handle:
                handle.write(header)
                for data, last in beats:
                    handle.write("%x%032x\n" % (last, data))
        with open(os.path.join(folder, self.name + ".offload.hex"), "w") as handle:
            handle.write(header)
            for sample in self.offload_samples:
                handle.write("%04x\n" % sample)


# Programs

def without_edge_links(select, cluster, fallback_west=SELECT_INGRESS0, fallback_east=SELECT_INGRESS1):
    """Clusters 0 and 7 never receive a link word from outside the row."""
    if cluster == 0 and select == SELECT_WEST:
        return fallback_west
    if cluster == CLUSTERS - 1 and select == SELECT_EAST:
        return fallback_east
    return select


def load_slot_tables(case, slot, words):
    """words[c] for each cluster; shared words are loaded once for all."""
    common = max(set(words), key=words.count)
    case.load_slot_table(slot, common)
    for cluster, word in enumerate(words):
        if word != common:
            case.load_slot_table(slot, word, cluster)


def setup_program(case, base, registers=False):
    """Slots that make every register of the datapath defined.

    The first slot takes an ingress beat and sends link words both ways, so
    the lanes and link inputs are known; the others load the accumulator,
    the flag and the result register, and optionally the register file.
    """
    rng = case.random
    slots = []
    if registers:
        for register in range(16):
            slot = base + len(slots)
            slots.append(slot)
            for pe in range(PES):
                case.load_context(slot, pe, context_word(
                    OP_ADD, dst=register, rf_we=1, src_a=SOURCE_IMMEDIATE,
                    src_b=SOURCE_IMMEDIATE, imm=rng.randint(-128, 127)))
    for step in range(4):
        slot = base + len(slots)
        slots.append(slot)
        for pe in range(PES):
            if step == 0:
                word = context_word(OP_MUL, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-64, 64))
            elif step == 1:
                word = context_word(OP_CEQ, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-64, 64))
            elif step == 2:
                word = context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-4000, 4000))
            else:
                word = context_word(OP_NOP)
            case.load_context(slot, pe, word)
    for index, slot in enumerate(slots):
        first = index == 0
        case.load_slot_table(slot, slot_word(west_select=SELECT_INGRESS1, east_select=SELECT_INGRESS0,
                                             west_valid=int(first), east_valid=int(first)))
        case.load_issue(slot, issue_entry(takes_beat=int(first)))
    return slots[0], slots[-1]


def stream_program(case, base, length, takes, workload=False):
    """A loop that streams ingress lanes and link words to egress.

    Every link input and ingress lane is read by a PE or an egress lane,
    and link words change every slot, so a word that a hold drops or
    repeats shows up in the egress beats.  With workload set, every PE does
    a MAC in every slot, its B operand from the register file.
    """
    rng = case.random
    for s in range(length):
        slot = base + s
        for pe in range(PES):
            phase = (s + pe) % 4
            if workload:
                word = context_word(OP_MAC, src_a=SOURCE_SWITCH, src_b=SOURCE_REGISTER,
                                    reg_b=(s + 5 * pe) % 16)
            elif phase == 0:
                word = context_word(OP_ADD, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-300, 300))
            elif phase == 1:
                word = context_word(OP_SUB, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-300, 300), dm_we=1, wr_addr=(4 * s + pe) % 16)
            elif phase == 2:
                word = context_word(OP_MAC, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                    imm=rng.randint(-90, 90))
            else:
                word = context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=0x7FF0 | rng.randrange(16),
                                    rf_we=1, dst=s % 16)
            case.load_context(slot, pe, word)

        words = []
        for cluster in range(CLUSTERS):
            pe_select = [without_edge_links([SELECT_WEST, SELECT_EAST, SELECT_INGRESS0, SELECT_INGRESS1]
                                            [(s + 2 * pe) % 4], cluster) for pe in range(PES)]
            east = [SELECT_INGRESS0, 0, SELECT_INGRESS1, 1][s % 4]
            west = [SELECT_INGRESS1, 2, SELECT_INGRESS0, 3][s % 4]
            lane0 = without_edge_links([SELECT_WEST, 0, SELECT_INGRESS0, 2][(s // 2) % 4], cluster)
            lane1 = without_edge_links([SELECT_EAST, 1, SELECT_INGRESS1, 3][(s // 2) % 4], cluster)
            words.append(slot_word(pe_select, west_select=west, east_select=east,
                                   egress_select=(lane0, lane1),
                                   egress_valid=(int(s % 2 == 0), int(s % 2 == 1)),
                                   west_valid=1, east_valid=1))
        load_slot_tables(case, slot, words)
        case.load_issue(slot, issue_entry(takes_beat=int(takes(s)), gives_beat=1,
                                          last=int(s == length - 1)))
    return base, base + length - 1


def stream_maps(case):
    ingress = [(case.random.randrange(8), case.random.randrange(8)) for _ in range(CLUSTERS)]
    egress = [(cluster, (cluster + 3) % 8) for cluster in range(CLUSTERS)]
    case.set_maps(ingress, egress)


def random_context(rng):
    op = rng.choice([OP_NOP, OP_ADD, OP_ADD, OP_SUB, OP_SUB, OP_MUL, OP_MAC, OP_MAC, OP_ACC,
                     OP_ACC, OP_SHL, OP_SHL, OP_SHR, OP_SHR, OP_MIN, OP_MAX, OP_CEQ, OP_CEQ,
                     OP_SEL, OP_SEL, 12, 13, 14, 15])
    return context_word(op, dst=rng.randrange(16), rf_we=int(rng.random() < 0.5),
                        src_a=rng.randrange(4), src_b=rng.randrange(4),
                        reg_a=rng.randrange(16), reg_b=rng.randrange(16),
                        imm=rng.randrange(65536), rd_addr=rng.randrange(32),
                        dm_we=int(rng.random() < 0.35), wr_addr=rng.randrange(32),
                        pred=rng.randrange(2), reserved=rng.randrange(128))


def random_slot_word(rng, cluster):
    return slot_word([without_edge_links(rng.randrange(8), cluster) for _ in range(PES)],
                     west_select=without_edge_links(rng.randrange(8), cluster),
                     east_select=without_edge_links(rng.randrange(8), cluster),
                     egress_select=(without_edge_links(rng.randrange(8), cluster),
                                    without_edge_links(rng.randrange(8), cluster)),
                     egress_valid=(int(rng.random() < 0.6), int(rng.random() < 0.6)),
                     west_valid=int(rng.random() < 0.5), east_valid=int(rng.random() < 0.5),
                     reserved=rng.randrange(16))


def multiply_program(case, base, rotation=0):
    """Every product read out whole: high half by ACC >>> 15, low half after cancelling it.

    Slot 0 loads the accumulator with a product, slot 1 takes its bits 30:15,
    and slot 4 subtracts them again (times 32768) through the PE's own result
    on the switch, so slot 5 reads the low 15 bits without saturating.  The
    egress lane shows each PE's halves in turn.
    """
    rng = case.random
    operands = [(SOURCE_SWITCH, SOURCE_SWITCH), (SOURCE_SWITCH, SOURCE_MEMORY),
                (SOURCE_MEMORY, SOURCE_SWITCH), (SOURCE_SWITCH, SOURCE_IMMEDIATE)]
    operands = operands[rotation:] + operands[:rotation]
    for k in range(1 if rotation else 8):
        slot = base + k
        for pe, (src_a, src_b) in enumerate(operands):
            if k == 0:
                word = context_word(OP_MUL, src_a=src_a, src_b=src_b, imm=rng.randrange(65536),
                                    rd_addr=rng.randrange(32))
            elif k == 1:
                word = context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=15)
            elif k == 4:
                word = context_word(OP_MAC, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE, imm=-32768)
            elif k == 5:
                word = context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=rng.randrange(4096) << 4)
            else:
                word = context_word(OP_NOP)
            case.load_context(slot, pe, word)
        if rotation:
            continue
        pe_select = (SELECT_INGRESS0, SELECT_INGRESS1, SELECT_INGRESS0, SELECT_INGRESS1) if k == 0 else (0, 1, 2, 3)
        case.load_slot_table(slot, slot_word(pe_select, egress_select=(k % 4, 0), egress_valid=(1, 0)))
        case.load_issue(slot, issue_entry(takes_beat=int(k == 0), gives_beat=1, last=int(k == 7)))
    return base, base + 7


def alu_program(case, base):
    """Each PE in turn runs every ALU operation on a fresh ingress operand.

    Slot s runs operation s // 4 in PE s % 4 while the other PEs hold their
    results, and egress lane 0 shows that result three slots later, so every
    result of every PE reaches a beat.
    """
    rng = case.random
    operations = [OP_ADD, OP_SUB, OP_SHL, OP_SHR, OP_MIN, OP_MAX, OP_CEQ, OP_SEL]
    for s in range(32):
        slot = base + s
        op = operations[s // 4]
        for pe in range(PES):
            if pe != s % 4:
                word = context_word(OP_NOP)
            elif op == OP_SHL:
                word = context_word(op, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                    imm=(rng.randrange(4096) << 4) | rng.randrange(4))
            elif op == OP_SHR:
                word = context_word(op, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE, imm=rng.randrange(65536))
            else:
                word = context_word(op, src_a=SOURCE_SWITCH, src_b=SOURCE_MEMORY, rd_addr=rng.randrange(32))
            case.load_context(slot, pe, word)
        case.load_slot_table(slot, slot_word((SELECT_INGRESS0, SELECT_INGRESS1, SELECT_INGRESS0, SELECT_INGRESS1),
                                             egress_select=((s + 1) % 4, 0), egress_valid=(1, 0)))
        case.load_issue(slot, issue_entry(takes_beat=int(s % 4 == 0), gives_beat=1, last=int(s == 31)))
    return base, base + 31


# Cases

def load_run_offload_case(name, revision):
    """Random programs over every operation, run, repeated and offloaded.

    About half of the random context words have the predicate bit set, so
    each revision needs its own expectation.
    """
    case = Case(name, 11, revision)
    rng = case.random
    case.noise = True
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    case.random_maps()

    # data memories: rows 0..7 everywhere, some rows different per cluster
    case.load_random_rows(range(8))
    for cluster in range(CLUSTERS):
        case.load_random_rows([cluster % 8], pes=[cluster % 4], cluster=cluster)
    case.load_random_rows([100, 101, 102])
    case.load_row(100, [32767, -32768, -1, 1], pe=2)
    case.load_random_rows([127], pes=[1], cluster=5)

    # initialisation: register file, accumulator, flag, links, lanes
    init_start, init_end = setup_program(case, 200, registers=True)

    # random body on slots 240..255 and 0..7, which wraps
    body = [(240 + k) & 0xFF for k in range(24)]
    for slot in body:
        for pe in range(PES):
            case.load_context(slot, pe, random_context(rng))
        load_slot_tables(case, slot, [random_slot_word(rng, cluster) for cluster in range(CLUSTERS)])
        case.load_issue(slot, issue_entry(takes_beat=int(rng.random() < 0.5),
                                          gives_beat=int(rng.random() < 0.75),
                                          last=int(rng.random() < 0.2)))
    for cluster in range(CLUSTERS):
        for _ in range(2):
            case.load_context(rng.choice(body), rng.randrange(PES), random_context(rng), cluster)

    # long accumulation that wraps the 40-bit accumulator
    operands = [(-32768, SOURCE_IMMEDIATE), (32767, SOURCE_IMMEDIATE),
                (-32768, SOURCE_MEMORY), (-1, SOURCE_MEMORY)]
    for pe, (imm, source) in enumerate(operands):
        rd_addr = 400 + (pe == 3)
        case.load_context(100, pe, context_word(OP_MUL, src_a=SOURCE_IMMEDIATE, src_b=source,
                                                imm=imm, rd_addr=rd_addr))
        case.load_context(101, pe, context_word(OP_MAC, src_a=SOURCE_IMMEDIATE, src_b=source,
                                                imm=imm, rd_addr=rd_addr))
        case.load_context(102, pe, context_word(OP_ACC, src_b=SOURCE_IMMEDIATE,
                                                imm=[0x7FFF, 0x001F, 0x7FF8, 0x0003][pe],
                                                dm_we=1, wr_addr=404 + pe, rf_we=1, dst=3))
        case.load_context(103, pe, context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=pe + 12,
                                                dm_we=1, wr_addr=408 + pe))
        for slot in (104, 105, 106):
            case.load_context(slot, pe, context_word(OP_NOP))
    for slot in range(100, 107):
        gives = slot in (105, 106)
        case.load_slot_table(slot, slot_word(egress_select=(0, 1) if slot == 105 else (2, 3),
                                             egress_valid=(int(gives), int(gives))))
        case.load_issue(slot, issue_entry(gives_beat=int(gives), last=int(slot == 106)))

    multiply = multiply_program(case, 120)

    case.run(init_start, init_end)
    case.run(240, 7, 2)
    case.random_maps()
    case.run(240, 7, 0)
    case.run(100, 100)
    case.run(101, 101, 600)
    case.run(102, 106)
    case.set_maps([(rng.randrange(8), rng.randrange(8)) for _ in range(CLUSTERS)],
                  [(cluster, rng.randrange(8)) for cluster in range(CLUSTERS)])
    case.run(*multiply, repeat=15)
    for rotation in (1, 2, 3):
        multiply_program(case, 120, rotation)
        case.run(*multiply, repeat=15)
    case.run(*alu_program(case, 140), repeat=7)

    for cluster in range(CLUSTERS):
        case.offload(cluster, (cluster + 1) % 4, 0, 32)
    case.offload(2, 0, 400, 12)
    case.offload(2, 3, 404, 8)
    case.offload(5, 1, 508, 8)
    return case


def case_load_run_offload():
    return load_run_offload_case("load_run_offload", "A0")


def case_load_run_offload_b0():
    return load_run_offload_case("load_run_offload_b0", "B0")


def case_transfer():
    """PE-to-PE transfers in a cluster and to both neighbours, at exact distances."""
    case = Case("transfer", 23)
    rng = case.random
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    ingress = [(rng.randrange(8), rng.randrange(8)) for _ in range(CLUSTERS)]
    egress = [(cluster, (cluster + 1) % 8) for cluster in range(CLUSTERS)]
    case.set_maps(ingress, egress)
    case.load_random_rows(range(4))
    setup_start, setup_end = setup_program(case, 40, registers=True)

    length = 24
    mac_ops = [OP_MUL, OP_MAC, OP_ACC, OP_MIN, OP_SEL, OP_MAX]
    for s in range(length):
        phase = s % 6
        group = s // 6
        # PE0 writes a sample and reads it back 3, 4 and 5 slots later
        if phase == 0:
            pe0 = context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_MEMORY,
                               imm=1000 + 37 * s, rd_addr=group, dm_we=1, wr_addr=8 + group)
        else:
            pe0 = context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_MEMORY,
                               imm=100 * s, rd_addr=8 + group if phase >= 3 else 12 + (s % 4),
                               dm_we=int(phase == 2), wr_addr=13 + group)
        # PE1 writes a register and reads it back 3, 4 and 5 slots later
        if phase == 0:
            pe1 = context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE,
                               imm=-2000 + 53 * s, rf_we=1, dst=group)
        elif phase >= 3:
            pe1 = context_word(OP_ADD, src_a=SOURCE_REGISTER, reg_a=group, src_b=SOURCE_IMMEDIATE,
                               imm=s)
        else:
            pe1 = context_word(OP_SUB, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE, imm=7 * s,
                               rf_we=1, dst=group)
        # PE2 takes link words from the west and PE0's result through the switch
        pe2 = context_word(OP_ADD, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE, imm=3 * s + 1)
        # PE3 takes link words from the east into the accumulator and compares
        pe3_op = mac_ops[phase]
        pe3_imm = {OP_MUL: s + 1, OP_MAC: (s % 5) + 1, OP_ACC: 2}.get(pe3_op, 0)
        pe3 = context_word(pe3_op, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE, imm=pe3_imm)
        for pe, word in enumerate((pe0, pe1, pe2, pe3)):
            case.load_context(s, pe, word)

        words = []
        for cluster in range(CLUSTERS):
            spin = (s + cluster) % 8
            pe2_select = 0 if s % 3 == 2 else without_edge_links(SELECT_WEST, cluster)
            pe3_select = without_edge_links(SELECT_EAST, cluster)
            lane0 = without_edge_links(spin, cluster, fallback_west=2, fallback_east=3)
            lane1 = without_edge_links([2, 3, SELECT_WEST, SELECT_EAST][s % 4], cluster,
                                       fallback_west=1, fallback_east=0)
            words.append(slot_word((SELECT_INGRESS0, SELECT_INGRESS1, pe2_select, pe3_select),
                                   west_select=1, east_select=0 if s % 2 == 0 else SELECT_INGRESS0,
                                   egress_select=(lane0, lane1),
                                   egress_valid=(int((s + cluster) % 5 != 0), int((s + cluster) % 4 == 0)),
                                   west_valid=int(s % 3 != 1), east_valid=int(s % 4 != 3)))
        load_slot_tables(case, s, words)
        case.load_issue(s, issue_entry(takes_beat=int(s % 3 == 0), gives_beat=1, last=int(s == length - 1)))

    case.run(setup_start, setup_end)
    case.run(0, length - 1, 1)
    for cluster in (0, 3, 7):
        case.offload(cluster, 0, 0, 17)
    return case


def streaming_case(name, seed, takes, repeat, modes, length=8):
    """The stream loop run once for each source and sink mode (gap, stall, burst)."""
    case = Case(name, seed)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    stream_maps(case)
    case.load_random_rows(range(4))
    setup = setup_program(case, 250)
    loop = stream_program(case, 0, length, takes)
    for index, (gap, stall, burst) in enumerate(modes):
        case.mode(gap, stall, burst)
        if index == 0:
            case.run(*setup)
        outcome = case.start_run(loop[0], loop[1], repeat, last_every=5)
        case.wait_run(outcome)
        if gap or stall:
            case.op(OP_READ_MIN, RUN_HOLDS, 1, comment="the run had hold items")
    case.mode(0, 0, 1)
    case.offload(0, 1, 0, 16)
    case.offload(6, 3, 0, 16)
    return case


def case_ingress_half():
    """One ingress beat every two slots, with gaps in the source."""
    return streaming_case("ingress_half", 31, lambda s: s % 2 == 0, 63, [(60, 0, 6)])


def case_holds():
    """Holds from both FIFOs in mid-run, then long m_axis_tready stalls that the credit rule meets."""
    return streaming_case("holds", 41, lambda s: True, 63, [(25, 20, 24), (0, 30, 40)])


def case_broadcast():
    """Every cluster accumulates the same 300 ingress beats in a one-slot loop.

    PE0 and PE1 sum ingress lanes 0 and 1, PE2 and PE3 their squares.  Each
    pass gives a beat with lane 0 of every cluster, so that all clusters
    must see one beat in one slot, and the sums read out afterwards show
    that each cluster used beats 0 to 299 and no other.  The beat taken
    before the loop has lanes far outside the loop's range.
    """
    case = Case("broadcast", 71)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    ingress = [((3 * cluster + 1) % 8, (5 * cluster + 2) % 8) for cluster in range(CLUSTERS)]
    case.set_maps(ingress, [(cluster, cluster) for cluster in range(CLUSTERS)])

    clear, loop, readout = 60, 61, 62
    passes = 300
    square_shift = 7
    for pe in range(PES):
        squares = pe >= 2
        case.load_context(clear, pe, context_word(OP_MUL, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE))
        case.load_context(loop, pe, context_word(OP_MAC, src_a=SOURCE_SWITCH,
                                                 src_b=SOURCE_SWITCH if squares else SOURCE_IMMEDIATE, imm=1))
        case.load_context(readout, pe, context_word(OP_ACC, src_b=SOURCE_IMMEDIATE,
                                                    imm=square_shift if squares else 0))
        for slot in range(readout + 1, readout + 3 + PES):
            case.load_context(slot, pe, context_word(OP_NOP))
    case.load_slot_table(clear, slot_word())
    case.load_issue(clear, issue_entry(takes_beat=1))
    case.load_slot_table(loop, slot_word((SELECT_INGRESS0, SELECT_INGRESS1, SELECT_INGRESS0, SELECT_INGRESS1),
                                         egress_select=(SELECT_INGRESS0, 0), egress_valid=(1, 0)))
    case.load_issue(loop, issue_entry(takes_beat=1, gives_beat=1))
    for slot in range(readout, readout + 3):
        case.load_slot_table(slot, slot_word())
        case.load_issue(slot, issue_entry())
    for pe in range(PES):
        slot = readout + 3 + pe
        case.load_slot_table(slot, slot_word(egress_select=(pe, 0), egress_valid=(1, 0)))
        case.load_issue(slot, issue_entry(gives_beat=1, last=int(pe == PES - 1)))

    # once at full rate, once with gaps in the source and stalls in the sink
    for gap, stall, burst in ((0, 0, 1), (30, 10, 6)):
        case.mode(gap, stall, burst)
        case.run(clear, clear, beat_range=(500, 999))
        first = len(case.ingress)
        outcome = case.run(loop, loop, passes - 1, beat_range=(-99, 99))
        beats = [data for data, _ in case.ingress[first:first + passes]]
        assert outcome.beats_taken == passes
        readout_run = case.run(readout, readout + 2 + PES)

        # the model's sums against the beats themselves
        for cluster, lanes in enumerate(ingress):
            values = [[model.signed(data >> (16 * lane), 16) for data in beats] for lane in lanes]
            sums = [sum(values[0]), sum(values[1]),
                    sum(value * value for value in values[0]) >> square_shift,
                    sum(value * value for value in values[1]) >> square_shift]
            for pe in range(PES):
                data = readout_run.egress[pe][0]
                assert model.signed(data >> (16 * cluster), 16) == sums[pe]
    case.mode(0, 0, 1)
    return case


def case_held_results():
    """Results wait in the array while the source waits for them.

    Slots 0 to 19 each take a beat and give one, lane 0 of every cluster
    carrying its ingress lane 0; the slots after them take and give
    nothing.  The source sends frames of 100 beats and waits for the 100
    results of a frame before it sends the next.  Runs that end with each
    frame complete every frame.  Then the loop runs with 0 to EGRESS_ITEMS
    + 1 slots without a beat after every 20 with one: from EGRESS_ITEMS on
    every frame completes, and below it the source stalls with the last
    results of the frame in the array, as many as the model says, until it
    sends the next frame anyway.
    """
    case = Case("held_results", 73)
    rng = case.random
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    case.set_maps([(rng.randrange(8), rng.randrange(8)) for _ in range(CLUSTERS)],
                  [(cluster, cluster) for cluster in range(CLUSTERS)])

    body = 20
    frame = 100
    quiet = 150
    padding_limit = model.EGRESS_ITEMS + 1
    for s in range(body + padding_limit):
        gives = int(s < body)
        for pe in range(PES):
            word = context_word(OP_ADD, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE, imm=s) if gives and pe == 0 \
                else context_word(OP_NOP)
            case.load_context(s, pe, word)
        case.load_slot_table(s, slot_word((SELECT_INGRESS0, 0, 0, 0), egress_select=(SELECT_INGRESS0, 0),
                                          egress_valid=(gives, 0)))
        case.load_issue(s, issue_entry(takes_beat=gives, gives_beat=gives, last=int(s == body - 1)))

    # runs that end with the frame
    case.op(OP_FRAMES, frame, frame, quiet, comment="frames of %d beats, %d results each" % (frame, frame))
    for _ in range(2):
        case.run(0, body - 1, frame // body - 1)

    # a loop with a number of slots without a beat after the 20 with one
    frames = 2
    for padding in range(padding_limit + 1):
        case.op(OP_FRAMES, frame, frame, quiet,
                comment="frames of %d beats, %d slots without a beat in the loop" % (frame, padding))
        outcome = case.start_run(0, body - 1 + padding, frames * frame // body - 1)
        for sent in range(frame, frames * frame, frame):
            out = outcome.beats_out(sent)
            if out < sent:
                case.op(OP_STALL, out, comment="stall with %d of %d results out" % (out, sent))
        case.wait_run(outcome)
    case.op(OP_FRAMES, 0, 0, 0, comment="no frames")
    return case


def case_core_reset():
    """core_rst_n alone in mid-run, then a load and a run from the kept SRAMs."""
    case = Case("core_reset", 43)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    stream_maps(case)
    case.load_random_rows(range(4))
    setup = setup_program(case, 250)
    loop = stream_program(case, 0, 8, lambda s: True)
    case.mode(5, 5, 3)
    case.run(*setup)
    case.run(loop[0], loop[1], 1)
    case.offload(2, 1, 0, 16)

    # a long run, cut short by the reset
    needed = case.array.beats_needed(loop[0], loop[1], 199)
    beats = case.make_beats(needed)
    outcome = copy.deepcopy(case.array).run(loop[0], loop[1], 199, beats)
    case.write(RUN_RANGE, loop[0] | (loop[1] << 8), comment="run range")
    case.write(RUN_REPEAT, 199)
    case.ingress += beats
    case.op(OP_STREAM, needed, len(outcome.egress), comment="beats of the run that the reset cuts short")
    case.egress += outcome.egress
    case.write(COMMAND, COMMAND_RUN, comment="RUN, cut short")
    case.mark(1, needed, len(outcome.egress), comment="core reset in mid-run")
    case.array.core_reset(outcome.memory_writes)
    case.poll(STATUS, STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BUSY, comment="core ready again")

    # the first access after the reset is a load; then the loaded rows are read back
    case.load_random_rows(range(4))
    case.offload(0, 0, 0, 16)
    case.offload(7, 3, 0, 16)

    # the bench offers one beat in the first cycle after the reset, which the setup run takes
    case.ingress += case.make_beats(1)
    case.run(*setup, already_offered=1)
    case.run(loop[0], loop[1], 3)
    case.offload(4, 2, 0, 16)
    return case


def case_cfg_reset():
    """cfg_rst_n alone in mid-run; the run goes on and completes."""
    case = Case("cfg_reset", 47)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    stream_maps(case)
    case.load_random_rows(range(4))
    setup = setup_program(case, 250)
    loop = stream_program(case, 0, 8, lambda s: True)
    case.run(*setup)
    case.mode(10, 30, 20)
    outcome = case.start_run(loop[0], loop[1], 99)
    case.mark(1, comment="cfg reset in mid-run")
    case.forget_registers()
    case.read(IRQ_ENABLE, IRQ_RUN_DONE, comment="the write offered at the release took effect once")
    for address in (RUN_RANGE, RUN_REPEAT, LOAD_ADDR, LOAD_DATA_LO, OFFLOAD_ADDR, OFFLOAD_COUNT,
                    INGRESS_MAP0, INGRESS_MAP1, EGRESS_MAP0, EGRESS_MAP1):
        case.read(address, 0, comment="reset value")
    case.poll(IRQ_STATUS, IRQ_RUN_DONE, IRQ_RUN_DONE, comment="run completes after the release")
    case.irq(1)
    case.wait_run(outcome, check_slots=False)
    case.irq(0)
    case.mode(0, 0, 1)

    # a run after the reset, with the maps written again
    stream_maps(case)
    case.run(*setup)
    case.run(loop[0], loop[1], 2)
    case.offload(3, 2, 0, 16)
    return case


def case_reset_writes():
    """Loads held back by a core reset, and a load crossing to the core at a cfg reset.

    A LOAD_DATA_HI write offered while core_rst_n is low, or in the first
    cycle after it rises, waits until STATUS.core_ready is 1 and then loads
    its word; runs show the new words in clusters 3, 0 and 7.  Then
    cfg_rst_n falls at eight points around a load write into a context word
    of each cluster, and the word, run once, writes the result of the old or
    the new word and nothing else.
    """
    case = Case("reset_writes", 67)
    rng = case.random
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    case.set_maps([(0, 0)] * CLUSTERS, [(cluster, cluster) for cluster in range(CLUSTERS)])

    def doubling(value, **fields):
        return context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE, imm=value, **fields)

    # slot 10 doubles an immediate in every PE; slots 13 to 16 give PE0 to PE3 of every cluster
    first, last = 10, 16
    for cluster in range(CLUSTERS):
        for pe in range(PES):
            case.load_context(first, pe, doubling(rng.randint(1, 4000)), cluster)
    for slot in range(first + 1, last + 1):
        for pe in range(PES):
            case.load_context(slot, pe, context_word(OP_NOP))
    for slot in range(first, first + 3):
        case.load_slot_table(slot, slot_word())
        case.load_issue(slot, issue_entry())
    for pe in range(PES):
        case.load_slot_table(first + 3 + pe, slot_word(egress_select=(pe, 0), egress_valid=(1, 0)))
        case.load_issue(first + 3 + pe, issue_entry(gives_beat=1, last=int(pe == PES - 1)))
    case.run(first, last)

    # loads offered in a core reset (mark 1) and at its release (mark 2)
    for number, cluster, pe in ((1, 3, 1), (2, 0, 2), (2, 7, 3)):
        word = doubling(rng.randint(5000, 9000))
        high = case.prepare_load(SPACE_CONTEXT, first, word, cluster, pe)
        case.mark(number, high, comment="load to cluster %d PE %d %s the core reset"
                  % (cluster, pe, "in" if number == 1 else "at the release of"))
        case.array.load(SPACE_CONTEXT, first, word, cluster, pe)
        case.array.core_reset()
        case.poll(STATUS, STATUS_CORE_READY, STATUS_CORE_READY | STATUS_BUSY, comment="core ready, load sent")
        case.read(LOAD_ADDR, case.load_address, comment="load address advanced once")
        case.run(first, last)

    # cfg_rst_n across a load: cluster c, PE c % 4, slot 40 writes its result to sample 100.
    # Both results lie above every result register that slot 10 left, and no
    # mix of the two words' halves gives either of them.
    probe = 40
    sample = 100
    sentinel = 0x7A5A
    for pe in range(PES):
        case.load_context(probe, pe, context_word(OP_NOP))
    case.load_slot_table(probe, slot_word())
    case.load_issue(probe, issue_entry())
    trials = []
    for cluster, quarters in enumerate((-1, 1, 3, 4, 5, 7, 9, 13)):
        pe = cluster % 4
        while True:
            old, new = rng.randint(0x2400, 0x3FFF), rng.randint(0x2400, 0x3FFF)
            mixes = {old, new, (old & 0x7FF) | (new & ~0x7FF), (new & 0x7FF) | (old & ~0x7FF)}
            if len({(2 * value) & 0x7FFF for value in mixes}) == 4 and 2 * old != sentinel and 2 * new != sentinel:
                break
        case.load_row(sample // 4, [sentinel, 0, 0, 0], pe, cluster)
        case.load_context(probe, pe, doubling(old, dm_we=1, wr_addr=sample), cluster)
        trials.append((cluster, pe, quarters, doubling(new, dm_we=1, wr_addr=sample)))
    fresh = copy.deepcopy(case.array)
    for cluster, pe, quarters, word in trials:
        high = case.prepare_load(SPACE_CONTEXT, probe, word, cluster, pe)
        case.mark(3, high, quarters, comment="cfg reset %d quarter periods after the load to cluster %d is taken"
                  % (quarters, cluster))
        fresh.load(SPACE_CONTEXT, probe, word, cluster, pe)
        case.forget_registers()
    case.read(LOAD_ADDR, 0, comment="registers reset")
    case.run(probe, probe)
    fresh.run(probe, probe, 0, [])
    for cluster, pe, quarters, word in trials:
        case.op(OP_OFFLOAD, sample | (pe << 12) | (cluster << 16), 1,
                comment="offload cluster %d PE %d sample %d" % (cluster, pe, sample))
        case.op(OP_OFFLOAD_EITHER, 1, len(case.offload_samples), comment="result of the old or the new word")
        case.offload_samples += case.array.offload(cluster, pe, sample, 1) + fresh.offload(cluster, pe, sample, 1)
    return case


def case_registers():
    """Register map, strobes, SLVERR rules, interrupts and where requests meet."""
    case = Case("registers", 53)

    # reset values
    case.read(ID, ID_VALUE)
    case.read(STATUS, STATUS_CORE_READY)
    for address in (IRQ_STATUS, IRQ_ENABLE, RUN_RANGE, RUN_REPEAT, LOAD_ADDR, LOAD_DATA_LO,
                    OFFLOAD_ADDR, OFFLOAD_COUNT, OFFLOAD_DATA, INGRESS_MAP0, INGRESS_MAP1,
                    EGRESS_MAP0, EGRESS_MAP1, RUN_SLOTS, RUN_HOLDS):
        case.read(address, 0, comment="reset value")
    case.irq(0)

    # field widths and strobes
    widths = {IRQ_ENABLE: 0xF, RUN_RANGE: 0xFFFF, RUN_REPEAT: 0xFFFF, LOAD_ADDR: 0xFFFF,
              LOAD_DATA_LO: 0xFFFFFFFF, OFFLOAD_ADDR: 0x000731FF, INGRESS_MAP0: 0x3F3F3F3F,
              INGRESS_MAP1: 0x3F3F3F3F, EGRESS_MAP0: 0x3F3F3F3F, EGRESS_MAP1: 0x3F3F3F3F}
    for address, mask in widths.items():
        case.write(address, 0xFFFFFFFF)
        case.read(address, mask)
        case.write(address, 0x5A5A5A5A)
        case.read(address, 0x5A5A5A5A & mask)
        case.write(address, 0)
    case.write(OFFLOAD_COUNT, 0xFFFFFFFF)
    case.read(OFFLOAD_COUNT, 0, 0xFFFFFC00, comment="bits above 9 read as zero")
    case.write(OFFLOAD_COUNT, 512)
    case.read(OFFLOAD_COUNT, 512)
    case.write(OFFLOAD_COUNT, 0)
    case.write(RUN_RANGE, 0xABCD, strobes=0x2)
    case.read(RUN_RANGE, 0xAB00, comment="only byte 1 written")
    case.write(LOAD_DATA_LO, 0x11223344, strobes=0x5)
    case.read(LOAD_DATA_LO, 0x00220044)
    case.write(LOAD_DATA_LO, 0x99887766, strobes=0xA)
    case.read(LOAD_DATA_LO, 0x99227744)
    case.write(INGRESS_MAP1, 0x3F3F3F3F, strobes=0x8)
    case.read(INGRESS_MAP1, 0x3F000000)
    case.write(RUN_REPEAT | 3, 0x1234, comment="address bits 1:0 ignored")
    case.read(RUN_REPEAT, 0x1234)
    for address in (RUN_RANGE, LOAD_DATA_LO, INGRESS_MAP1, RUN_REPEAT):
        case.write(address, 0)

    # offsets outside the map, and commands that do not exist
    for address in (0x4C, 0x50, 0x80, 0x100, 0x8000, 0xFFFC):
        case.read_error(address)
    for address in (0x4C, 0x1000, 0xFFFC):
        case.write(address, 0xFFFFFFFF, response=SLVERR)
    case.write(COMMAND, 0, response=SLVERR)
    case.write(COMMAND, 3, response=SLVERR)
    case.read(STATUS, STATUS_CORE_READY, comment="nothing started")
    case.write(IRQ_STATUS, 0xF)

    # a program for the runs below
    stream_maps(case)
    case.load_random_rows(range(4))
    case.load_random_rows([50], pes=[2], cluster=6)
    case.load_random_rows([127], pes=[1], cluster=3)
    setup = setup_program(case, 250)
    loop = stream_program(case, 0, 8, lambda s: True)
    for slot in range(16, 22):
        for pe in range(PES):
            case.load_context(slot, pe, context_word(OP_ADD, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                                     imm=slot, dm_we=1, wr_addr=20 + pe))
        case.load_slot_table(slot, slot_word((SELECT_INGRESS0, SELECT_INGRESS1, SELECT_INGRESS0,
                                              SELECT_INGRESS1), egress_select=(SELECT_INGRESS0, 0),
                                             egress_valid=(1, 1)))
        case.load_issue(slot, issue_entry(takes_beat=1, gives_beat=int(slot >= 19)))
    case.run(*setup)

    # ingress beats wait in the FIFO, which takes four; tlast counts only when popped
    beats = case.make_beats(6)
    beats[1] = (beats[1][0], 1)
    case.offer(beats)
    case.mark(2, 2, comment="FIFO fills to four beats")
    case.read(IRQ_STATUS, 0, IRQ_INGRESS_LAST, comment="tlast beat not yet popped")
    outcome = case.run(16, 21, already_offered=6)
    assert outcome.ingress_last

    # interrupt: the status bit, the enable and RW1C
    case.write(IRQ_ENABLE, 0)
    outcome = case.start_run(*setup)
    case.poll(IRQ_STATUS, IRQ_RUN_DONE, IRQ_RUN_DONE)
    case.irq(0)
    case.write(IRQ_ENABLE, IRQ_RUN_DONE | IRQ_OFFLOAD_DONE)
    case.irq(1)
    case.write(IRQ_STATUS, IRQ_OFFLOAD_DONE | IRQ_ERROR, comment="clearing bits that are clear")
    case.read(IRQ_STATUS, IRQ_RUN_DONE)
    case.irq(1)
    case.write(IRQ_STATUS, 0, comment="writing zero clears nothing")
    case.read(IRQ_STATUS, IRQ_RUN_DONE)
    case.wait_run(outcome)
    case.read(IRQ_STATUS, 0, comment="run_done cleared")
    case.irq(0)
    case.write(IRQ_ENABLE, 0)

    # commands and loads while a run is busy
    case.write(LOAD_ADDR, 50 | (2 << 8) | (SPACE_DATA << 10) | (6 << 12), comment="load address")
    case.write(LOAD_DATA_LO, 0xDEADBEEF)
    case.load_address = 50 | (2 << 8) | (SPACE_DATA << 10) | (6 << 12)
    case.load_low = 0xDEADBEEF
    case.mode(0, 40, 30)
    old_maps = case.maps
    outcome = case.start_run(loop[0], loop[1], 40)
    case.read(STATUS, STATUS_CORE_READY | STATUS_RUNNING | STATUS_BUSY, comment="running")
    case.write(COMMAND, COMMAND_RUN, response=SLVERR, comment="RUN while running")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.irq(0)
    case.write(IRQ_ENABLE, IRQ_ERROR)
    case.irq(1)
    case.write(IRQ_STATUS, IRQ_ERROR)
    case.irq(0)
    case.write(IRQ_ENABLE, 0)
    case.write(COMMAND, COMMAND_OFFLOAD, response=SLVERR, comment="OFFLOAD while running")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.write(IRQ_STATUS, IRQ_ERROR)
    case.write(LOAD_DATA_HI, 0x12345678, response=SLVERR, comment="load while running")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.read(LOAD_ADDR, case.load_address, comment="load address not advanced")
    case.write(RUN_RANGE, 0x0302, comment="takes effect, run unchanged")
    case.read(RUN_RANGE, 0x0302)
    case.write(RUN_REPEAT, 9)
    case.read(RUN_REPEAT, 9)
    case.write(EGRESS_MAP0, 0x01020304)
    case.read(EGRESS_MAP0, 0x01020304)
    case.write(INGRESS_MAP1, 0x05060708)
    case.read(INGRESS_MAP1, 0x05060708)
    case.mark(3, comment="write and read of one register in one cycle, write channel rules")
    case.poll(IRQ_STATUS, IRQ_RUN_DONE, IRQ_RUN_DONE)
    case.op(OP_READ_MIN, RUN_HOLDS, 1, comment="stalls made holds")
    case.wait_run(outcome)
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.write(IRQ_STATUS, 0xF)
    case.read(STATUS, STATUS_CORE_READY, comment="idle")
    case.mode(0, 0, 1)
    case.maps = (old_maps[0], 0x05060708, 0x01020304, old_maps[3])
    case.array.set_maps(*case.maps)
    stream_maps(case)

    # the row that the refused load aimed at is unchanged; commands and loads while offloading
    case.offload(6, 2, 200, 4)
    case.op(OP_OFFLOAD, 510 | (1 << 12) | (3 << 16), 4, comment="offload wrapping at 512")
    case.read(STATUS, STATUS_CORE_READY | STATUS_OFFLOADING | STATUS_BUSY, comment="offloading")
    case.write(COMMAND, COMMAND_RUN, response=SLVERR, comment="RUN while offloading")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.write(IRQ_STATUS, IRQ_ERROR)
    case.write(COMMAND, COMMAND_OFFLOAD, response=SLVERR, comment="OFFLOAD while offloading")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.write(IRQ_STATUS, IRQ_ERROR)
    case.write(LOAD_DATA_HI, 0x0BAD0BAD, response=SLVERR, comment="load while offloading")
    case.read(IRQ_STATUS, IRQ_ERROR, IRQ_ERROR)
    case.write(IRQ_STATUS, IRQ_ERROR)
    case.read(LOAD_ADDR, case.load_address, comment="load address not advanced")
    case.write(IRQ_ENABLE, IRQ_OFFLOAD_DONE)
    case.irq(0)
    case.op(OP_OFFLOAD_READ, 4, len(case.offload_samples))
    case.offload_samples += case.array.offload(3, 1, 510, 4)
    case.read(OFFLOAD_DATA, 0, comment="empty buffer")
    case.read(IRQ_STATUS, 0, comment="offload_done cleared by the offload step")
    case.irq(0)

    # the load that was refused can now be sent, with no strobes
    case.write(LOAD_DATA_HI, 0x12345678, strobes=0, comment="load with no strobes")
    case.wait(20)
    case.array.load(SPACE_DATA, 50, 0x12345678DEADBEEF, 6, 2)
    case.load_address += 1
    case.read(LOAD_ADDR, case.load_address)
    case.offload(6, 2, 200, 4)
    case.write(IRQ_ENABLE, 0)

    # the word field of LOAD_ADDR wraps at 256; a range that wraps runs through it
    for slot in (254, 255):
        for pe in range(PES):
            case.load_context(slot, pe, context_word(OP_ADD, src_a=SOURCE_SWITCH, src_b=SOURCE_IMMEDIATE,
                                                     imm=slot - 256 + pe))
        case.load_slot_table(slot, slot_word((SELECT_INGRESS1, SELECT_INGRESS0, 1, 0),
                                             egress_select=(SELECT_INGRESS1, 2), egress_valid=(1, 1)))
    for slot in (254, 255, 0, 1):
        entry = case.array.issue[slot] if slot < 2 else issue_entry(takes_beat=int(slot == 254), gives_beat=1)
        case.load_issue(slot, entry)
    case.read(LOAD_ADDR, (1 << 15) | (SPACE_ISSUE << 10) | 2, comment="word field wrapped")
    case.run(*setup)
    case.run(254, 1, 2)

    # RUN acts whatever the strobes
    case.write(IRQ_ENABLE, IRQ_INGRESS_LAST)
    outcome = case.start_run(loop[0], loop[1], 1, last_every=3, command_strobes=0)
    case.poll(IRQ_STATUS, IRQ_RUN_DONE, IRQ_RUN_DONE)
    case.irq(1)
    case.wait_run(outcome)
    case.irq(0)
    case.write(IRQ_ENABLE, 0)
    return case


def case_workload():
    """Sustained workload: a MAC in every PE every slot, a beat in and out every slot."""
    case = Case("workload", 59)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    stream_maps(case)
    case.load_random_rows([1, 2])
    setup = setup_program(case, 200, registers=True)
    length = 8
    repeat = 255
    loop = stream_program(case, 0, length, lambda s: True, workload=True)

    # read the accumulators out afterwards
    for pe in range(PES):
        case.load_context(32, pe, context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=14,
                                               dm_we=1, wr_addr=4 + pe))
        case.load_context(33, pe, context_word(OP_ACC, src_b=SOURCE_IMMEDIATE, imm=0x7FF6,
                                               dm_we=1, wr_addr=8 + pe))
        for slot in (34, 35, 36):
            case.load_context(slot, pe, context_word(OP_NOP))
    for slot in range(32, 37):
        gives = slot in (35, 36)
        case.load_slot_table(slot, slot_word(egress_select=(0, 1) if slot == 35 else (2, 3),
                                             egress_valid=(int(gives), int(gives))))
        case.load_issue(slot, issue_entry(gives_beat=int(gives), last=int(slot == 36)))

    case.run(*setup)
    outcome = case.start_run(loop[0], loop[1], repeat, beat_range=(-2047, 2047), last_every=64)
    macs = sum(sum(row) for row in outcome.macs)
    assert macs == outcome.slots * CLUSTERS * PES
    case.mark(1, macs, outcome.slots * CLUSTERS * PES, comment="measure the steady window")
    case.wait_run(outcome)
    case.run(32, 36)
    for cluster in range(CLUSTERS):
        case.offload(cluster, cluster % 4, 4, 8)
    return case


def random_predicates(case):
    """Predicated data memory writes after random compares 1 to 6 slots earlier."""
    rng = case.random
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    stream_maps(case)
    case.load_random_rows(range(8), low=-8, high=8)
    setup = setup_program(case, 250)
    length = 24
    for s in range(length):
        for pe in range(PES):
            op = rng.choice([OP_CEQ, OP_MIN, OP_MAX, OP_ADD, OP_SEL, OP_CEQ])
            case.load_context(s, pe, context_word(
                op, src_a=rng.choice([SOURCE_MEMORY, SOURCE_SWITCH]), src_b=SOURCE_IMMEDIATE,
                imm=rng.randint(-6, 6), rd_addr=rng.randrange(32),
                dm_we=1, wr_addr=s, pred=int(rng.random() < 0.8)))
        case.load_slot_table(s, slot_word((SELECT_INGRESS0, SELECT_INGRESS1, SELECT_INGRESS0, SELECT_INGRESS1),
                                          egress_select=(0, 1), egress_valid=(1, 1)))
        case.load_issue(s, issue_entry(takes_beat=int(s % 4 == 0), gives_beat=int(s % 6 == 5)))
    case.run(*setup)
    case.run(0, length - 1, 1, beat_range=(-8, 8))
    for cluster in (0, 2, 5, 7):
        case.offload(cluster, (cluster + 1) % 4, 0, length)


# Flag of each PE after the compare of each trial
TRIAL_FLAGS = [
    [1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0],
    [0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1],
    [1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0],
    [0, 0, 1, 0, 1, 1, 1, 0, 0, 1, 0, 1],
]
TRIAL_LENGTHS = [4] + [6] * 10 + [12]
TRIAL_BASE = 100
TARGET_SAMPLE = 128
OPERAND_SAMPLE = 256
TRIAL_OFFLOADS = [(0, 0), (0, 1), (0, 2), (0, 3), (3, 1), (6, 2), (7, 3)]


def predicate_distances(case):
    """Predicated writes at every distance from the compare that sets the flag.

    Each trial opens with a compare (CEQ, MIN or MAX) that sets or clears
    the flag, followed by ADDs, and every slot of a trial writes its result
    to a sample of its own.  A predicated write 1 to 3 slots after the
    compare still sees the flag of the trial before; from 4 slots on it sees
    the new one.  In each trial one write is unpredicated and one slot does
    not write at all.  The first trial only sets the flag, and the last one
    runs on to 11 slots after its compare.  Ingress gaps put hold items
    between compares and writes, which must not count as slots.
    """
    compares = [OP_CEQ, OP_MIN, OP_MAX]
    slots = sum(TRIAL_LENGTHS)

    # samples that the trials write, and the compare operands
    for pe in range(PES):
        sentinels = [0x4000 + 0x100 * pe + index for index in range(slots)]
        for row in range(0, slots, 4):
            case.load_row((TARGET_SAMPLE + row) // 4, sentinels[row:row + 4], pe)
        operands = []
        for trial, flag in enumerate(TRIAL_FLAGS[pe]):
            value = -(3000 + 64 * pe + 4 * trial)
            op = compares[trial % 3]
            if op == OP_CEQ:
                operands.append(value if flag else value + 1)
            elif op == OP_MIN:
                operands.append(value + 1 if flag else value - 1)
            else:
                operands.append(value - 1 if flag else value + 1)
        for row in range(0, len(operands), 4):
            lanes = operands[row:row + 4]
            case.load_row((OPERAND_SAMPLE + row) // 4, lanes + [0] * (4 - len(lanes)), pe)

    # trials
    index = 0
    for trial, length in enumerate(TRIAL_LENGTHS):
        unpredicated = trial % 5 + 1
        silent = (trial + 3) % 5 + 1
        for distance in range(length):
            slot = TRIAL_BASE + index
            for pe in range(PES):
                writes = int(trial > 0 and distance != silent)
                pred = int(distance != unpredicated)
                if distance == 0:
                    word = context_word(compares[trial % 3], src_a=SOURCE_IMMEDIATE, src_b=SOURCE_MEMORY,
                                        imm=-(3000 + 64 * pe + 4 * trial), rd_addr=OPERAND_SAMPLE + trial,
                                        dm_we=writes, wr_addr=TARGET_SAMPLE + index, pred=pred)
                else:
                    word = context_word(OP_ADD, src_a=SOURCE_IMMEDIATE, src_b=SOURCE_IMMEDIATE,
                                        imm=1000 + 100 * pe + index, dm_we=writes,
                                        wr_addr=TARGET_SAMPLE + index, pred=pred)
                case.load_context(slot, pe, word)
            case.load_slot_table(slot, slot_word())
            case.load_issue(slot, issue_entry(takes_beat=int(index % 3 == 1)))
            index += 1

    case.mode(70, 0, 6, comment="ingress gaps for hold items")
    case.run(TRIAL_BASE, TRIAL_BASE + slots - 1)
    case.op(OP_READ_MIN, RUN_HOLDS, 1, comment="hold items inside the trials")
    case.mode(0, 0, 1)
    for cluster, pe in TRIAL_OFFLOADS:
        case.offload(cluster, pe, TARGET_SAMPLE, slots)


def predicate_b0_case(revision="B0"):
    """The distance trials and the random predicated writes, with the expectation of one revision.

    The bench runs it with the B0 expectation.  The A0 expectation tells
    where the run must fail on the A0 RTL.
    """
    case = Case("predicate_b0", 67, revision)
    case.write(IRQ_STATUS, 0xF, comment="clear events")
    predicate_distances(case)

    # the program of the A0 case, from its seed
    case.random.seed(61)
    random_predicates(case)
    return case


def case_predicate():
    """Predicated writes with the A0 expectation: the predicate is ignored."""
    case = Case("predicate", 61)
    random_predicates(case)
    return case


def case_predicate_b0():
    return predicate_b0_case("B0")


CASES = [case_load_run_offload, case_transfer, case_ingress_half, case_holds, case_broadcast,
         case_held_results, case_core_reset, case_cfg_reset, case_reset_writes, case_registers,
         case_workload, case_predicate, case_load_run_offload_b0, case_predicate_b0]


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      os.pardir, "tests", "cases"))
    arguments = parser.parse_args()
    folder = os.path.normpath(arguments.out)
    os.makedirs(folder, exist_ok=True)
    for builder in CASES:
        case = builder()
        case.save(folder)
        print("%-20s %5d steps %5d beats in %5d beats out %4d samples"
              % (case.name, len(case.script), len(case.ingress), len(case.egress),
                 len(case.offload_samples)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
