#!/usr/bin/env python3
"""Slot-accurate reference model of the Microburst-PEA array."""

import argparse
import collections
import json
import sys

CLUSTERS = 8
PES = 4
SLOTS = 256
ROWS = 128
SAMPLES = 512
BEAT_LANES = 8

# Item distances from the pipeline (see the specification's compiler table)
SWITCH_DISTANCE = 3
LINK_DISTANCE = 2
WRITE_DISTANCE = 5
PREDICATE_DISTANCE = 4
DRAIN_ITEMS = 8

# Egress path in array edges after a slot's own edge E0
EGRESS_REGISTER_EDGES = 2
TAP_EGRESS_EDGES = 1
COLLECTOR_EDGES = 8
EGRESS_ITEMS = EGRESS_REGISTER_EDGES + TAP_EGRESS_EDGES + COLLECTOR_EDGES

SPACE_CONTEXT = 0
SPACE_DATA = 1
SPACE_SLOT_TABLE = 2
SPACE_ISSUE = 3

OP_NOP = 0
OP_ADD = 1
OP_SUB = 2
OP_MUL = 3
OP_MAC = 4
OP_ACC = 5
OP_SHL = 6
OP_SHR = 7
OP_MIN = 8
OP_MAX = 9
OP_CEQ = 10
OP_SEL = 11

SOURCE_REGISTER = 0
SOURCE_MEMORY = 1
SOURCE_SWITCH = 2
SOURCE_IMMEDIATE = 3

SELECT_WEST = 4
SELECT_EAST = 5
SELECT_INGRESS0 = 6
SELECT_INGRESS1 = 7


class ModelError(Exception):
    """An egress beat, memory word or offloaded sample depends on an undefined value.

    Registers after reset and memory that was never loaded are None.  They
    may flow through the datapath, but a test never checks one.
    """


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


def known(*values):
    return all(value is not None for value in values)


class ContextWord:
    """Fields of one 64-bit context word."""

    def __init__(self, word):
        self.word = word
        self.op = word & 0xF
        self.dst = (word >> 4) & 0xF
        self.rf_we = (word >> 8) & 1
        self.src_a = (word >> 9) & 3
        self.src_b = (word >> 11) & 3
        self.reg_a = (word >> 13) & 0xF
        self.reg_b = (word >> 17) & 0xF
        self.imm = signed(word >> 21, 16)
        self.rd_addr = (word >> 37) & 0x1FF
        self.dm_we = (word >> 46) & 1
        self.wr_addr = (word >> 47) & 0x1FF
        self.pred = (word >> 63) & 1


def context_word(op=OP_NOP, dst=0, rf_we=0, src_a=0, src_b=0, reg_a=0, reg_b=0,
                 imm=0, rd_addr=0, dm_we=0, wr_addr=0, pred=0, reserved=0):
    word = op & 0xF
    word |= (dst & 0xF) << 4
    word |= (rf_we & 1) << 8
    word |= (src_a & 3) << 9
    word |= (src_b & 3) << 11
    word |= (reg_a & 0xF) << 13
    word |= (reg_b & 0xF) << 17
    word |= (imm & 0xFFFF) << 21
    word |= (rd_addr & 0x1FF) << 37
    word |= (dm_we & 1) << 46
    word |= (wr_addr & 0x1FF) << 47
    word |= (reserved & 0x7F) << 56
    word |= (pred & 1) << 63
    return word


class SlotWord:
    """Fields of one 32-bit slot-table word."""

    def __init__(self, word):
        self.word = word
        self.pe_select = [(word >> (3 * k)) & 7 for k in range(4)]
        self.west_select = (word >> 12) & 7
        self.east_select = (word >> 15) & 7
        self.egress_select = [(word >> 18) & 7, (word >> 21) & 7]
        self.egress_valid = [(word >> 24) & 1, (word >> 25) & 1]
        self.west_valid = (word >> 26) & 1
        self.east_valid = (word >> 27) & 1


def slot_word(pe_select=(0, 0, 0, 0), west_select=0, east_select=0,
              egress_select=(0, 0), egress_valid=(0, 0), west_valid=0,
              east_valid=0, reserved=0):
    word = 0
    for k, select in enumerate(pe_select):
        word |= (select & 7) << (3 * k)
    word |= (west_select & 7) << 12
    word |= (east_select & 7) << 15
    word |= (egress_select[0] & 7) << 18
    word |= (egress_select[1] & 7) << 21
    word |= (egress_valid[0] & 1) << 24
    word |= (egress_valid[1] & 1) << 25
    word |= (west_valid & 1) << 26
    word |= (east_valid & 1) << 27
    word |= (reserved & 0xF) << 28
    return word


def issue_entry(takes_beat=0, gives_beat=0, last=0):
    return (takes_beat & 1) | ((gives_beat & 1) << 1) | ((last & 1) << 2)


def map_register(lanes):
    """Pack four (lane0, lane1) pairs into one map register."""
    value = 0
    for index, (lane0, lane1) in enumerate(lanes):
        value |= ((lane0 & 7) | ((lane1 & 7) << 3)) << (8 * index)
    return value


class ProcessingElement:

    def __init__(self):
        self.context = [None] * SLOTS
        self.memory = [None] * SAMPLES
        self.clear_state()

    def clear_state(self):
        self.registers = [None] * 16
        self.accumulator = None
        self.flag = None
        self.result = None
        self.result_history = collections.deque([None] * SWITCH_DISTANCE, maxlen=SWITCH_DISTANCE)
        self.flag_history = collections.deque([None] * PREDICATE_DISTANCE, maxlen=PREDICATE_DISTANCE)


class Cluster:

    def __init__(self):
        self.pes = [ProcessingElement() for _ in range(PES)]
        self.slot_table = [None] * SLOTS
        self.clear_state()

    def clear_state(self):
        self.link_west = None
        self.link_east = None
        self.ingress = [None, None]
        for pe in self.pes:
            pe.clear_state()


class RunResult:

    def __init__(self):
        self.egress = []
        self.egress_positions = []
        self.take_positions = []
        self.slots = 0
        self.beats_taken = 0
        self.ingress_last = False
        self.macs = [[0] * PES for _ in range(CLUSTERS)]
        self.memory_writes = set()

    def beats_out(self, beats_sent):
        """Egress beats in the FIFO once the counter holds for ingress beat beats_sent.

        Every item of a run before that slot has been issued, and a slot's
        beat leaves the array once EGRESS_ITEMS items that are not hold
        items have followed it.  With every beat sent, the idle items after
        the run bring all beats out.
        """
        if beats_sent >= len(self.take_positions):
            return len(self.egress)
        issued = self.take_positions[beats_sent]
        return sum(1 for position in self.egress_positions if position + EGRESS_ITEMS < issued)


class Array:
    """The eight clusters, the issue table and the maps.

    The model steps one item (a slot or an idle item) per array edge.  Hold
    items freeze the whole array without changing what it computes, so they
    are left out, and each result becomes visible at the item distance that
    the pipeline gives it.
    """

    def __init__(self, revision="A0"):
        if revision not in ("A0", "B0"):
            raise ValueError("revision must be A0 or B0")
        self.revision = revision
        self.clusters = [Cluster() for _ in range(CLUSTERS)]
        self.issue = [None] * SLOTS
        self.ingress_map = [(0, 0)] * CLUSTERS
        self.egress_map = [(0, 0)] * CLUSTERS
        self.item = 0
        self.pending_writes = collections.defaultdict(list)
        self.pending_links = collections.defaultdict(list)

    # Load window

    def load(self, space, word, data, cluster=None, pe=0):
        word &= 0xFF
        pe &= 3
        if space == SPACE_ISSUE:
            self.issue[word] = data & 7
            return
        targets = range(CLUSTERS) if cluster is None else [cluster & 7]
        for index in targets:
            target = self.clusters[index]
            if space == SPACE_CONTEXT:
                target.pes[pe].context[word] = data & ((1 << 64) - 1)
            elif space == SPACE_DATA:
                row = word & (ROWS - 1)
                for lane in range(4):
                    target.pes[pe].memory[4 * row + lane] = signed(data >> (16 * lane), 16)
            elif space == SPACE_SLOT_TABLE:
                target.slot_table[word] = data & 0xFFFFFFFF
            else:
                raise ValueError("unknown load space %r" % space)

    def set_maps(self, ingress0, ingress1, egress0, egress1):
        ingress = ingress0 | (ingress1 << 32)
        egress = egress0 | (egress1 << 32)
        self.ingress_map = [((ingress >> (8 * c)) & 7, (ingress >> (8 * c + 3)) & 7) for c in range(CLUSTERS)]
        self.egress_map = [((egress >> (8 * c)) & 7, (egress >> (8 * c + 3)) & 7) for c in range(CLUSTERS)]

    # Commands

    @staticmethod
    def run_slots(start, end):
        length = ((end - start) & 0xFF) + 1
        return [(start + k) & 0xFF for k in range(length)]

    def beats_needed(self, start, end, repeat):
        count = 0
        for slot in self.run_slots(start, end):
            if self.issue[slot] is None:
                raise ModelError("issue entry %d was never loaded" % slot)
            count += self.issue[slot] & 1
        return count * (repeat + 1)

    def run(self, start, end, repeat, beats):
        """Run slots start..end, repeat + 1 times, then drain the pipeline.

        beats is a list of (data, last) ingress beats, of which the run takes
        the first beats_needed().  Returns a RunResult.
        """
        result = RunResult()
        beats = list(beats)
        slots = self.run_slots(start, end) * (repeat + 1)
        for position, slot in enumerate(slots):
            self.step(slot, beats, result, position)
        for _ in range(DRAIN_ITEMS):
            self.step(None, beats, result)
        result.slots = len(slots)
        return result

    def offload(self, cluster, pe, address, count):
        memory = self.clusters[cluster].pes[pe].memory
        samples = []
        for k in range(count):
            value = memory[(address + k) % SAMPLES]
            if value is None:
                raise ModelError("offload of undefined sample %d of cluster %d PE %d"
                                 % ((address + k) % SAMPLES, cluster, pe))
            samples.append(value & 0xFFFF)
        return samples

    def core_reset(self, lost_samples=()):
        """Core reset: SRAMs and the issue table stay, the datapath does not.

        lost_samples lists (cluster, pe, sample) that a run cut short by the
        reset may or may not have written; they become undefined.
        """
        for cluster in self.clusters:
            cluster.clear_state()
        for cluster, pe, sample in lost_samples:
            self.clusters[cluster].pes[pe].memory[sample] = None
        self.pending_writes.clear()
        self.pending_links.clear()

    # One item

    def step(self, slot, beats, result, position=None):
        item = self.item
        self.item += 1

        for kind, cluster, pe, index, value in self.pending_writes.pop(item, []):
            target = self.clusters[cluster].pes[pe]
            if kind == "register":
                target.registers[index] = value
            else:
                target.memory[index] = value
        for cluster, side, value in self.pending_links.pop(item, []):
            if side == "west":
                self.clusters[cluster].link_west = value
            else:
                self.clusters[cluster].link_east = value

        valid = slot is not None
        if valid:
            entry = self.issue[slot]
            if entry is None:
                raise ModelError("issue entry %d was never loaded" % slot)
        else:
            entry = 0

        if valid and entry & 1:
            if result.beats_taken >= len(beats):
                raise ModelError("run needs more ingress beats than were given")
            data, last = beats[result.beats_taken]
            result.beats_taken += 1
            result.take_positions.append(position)
            result.ingress_last = result.ingress_last or bool(last)
            for index, cluster in enumerate(self.clusters):
                lane0, lane1 = self.ingress_map[index]
                cluster.ingress = [signed(data >> (16 * lane0), 16), signed(data >> (16 * lane1), 16)]

        # Switch inputs for this item, before any of its own updates
        inputs = []
        for cluster in self.clusters:
            values = [pe.result_history[0] for pe in cluster.pes]
            values += [cluster.link_west, cluster.link_east, cluster.ingress[0], cluster.ingress[1]]
            inputs.append(values)

        beat = [0] * BEAT_LANES
        beat_known = [True] * BEAT_LANES
        for index, cluster in enumerate(self.clusters):
            if valid:
                self.execute_cluster(index, cluster, slot, inputs[index], result, beat, beat_known)
            for pe in cluster.pes:
                pe.result_history.append(pe.result)
                pe.flag_history.append(pe.flag)

        if valid and entry & 2:
            for lane in range(BEAT_LANES):
                if not beat_known[lane]:
                    raise ModelError("egress beat of slot %d carries an undefined lane %d" % (slot, lane))
            data = 0
            for lane in range(BEAT_LANES):
                data |= (beat[lane] & 0xFFFF) << (16 * lane)
            result.egress.append((data, (entry >> 2) & 1))
            result.egress_positions.append(position)

    def execute_cluster(self, index, cluster, slot, inputs, result, beat, beat_known):
        word = cluster.slot_table[slot]
        if word is None:
            raise ModelError("slot-table word %d of cluster %d was never loaded" % (slot, index))
        table = SlotWord(word)

        for k, pe in enumerate(cluster.pes):
            self.execute_pe(index, k, pe, slot, inputs[table.pe_select[k]], result)

        if table.west_valid and index > 0:
            self.pending_links[self.item - 1 + LINK_DISTANCE].append(
                (index - 1, "east", inputs[table.west_select]))
        if table.east_valid and index < CLUSTERS - 1:
            self.pending_links[self.item - 1 + LINK_DISTANCE].append(
                (index + 1, "west", inputs[table.east_select]))

        for lane in range(2):
            if table.egress_valid[lane]:
                value = inputs[table.egress_select[lane]]
                place = self.egress_map[index][lane]
                if value is None:
                    beat_known[place] = False
                else:
                    beat[place] |= value & 0xFFFF

    def execute_pe(self, cluster_index, pe_index, pe, slot, switch_value, result):
        word = pe.context[slot]
        if word is None:
            raise ModelError("context word %d of cluster %d PE %d was never loaded"
                             % (slot, cluster_index, pe_index))
        context = ContextWord(word)
        memory_value = pe.memory[context.rd_addr]

        def operand(source, register):
            if source == SOURCE_REGISTER:
                return pe.registers[register]
            if source == SOURCE_MEMORY:
                return memory_value
            if source == SOURCE_SWITCH:
                return switch_value
            return context.imm

        a = operand(context.src_a, context.reg_a)
        b = operand(context.src_b, context.reg_b)
        op = context.op

        if op == OP_ADD:
            pe.result = signed(a + b, 16) if known(a, b) else None
        elif op == OP_SUB:
            pe.result = signed(a - b, 16) if known(a, b) else None
        elif op == OP_MUL:
            pe.accumulator = a * b if known(a, b) else None
            result.macs[cluster_index][pe_index] += 1
        elif op == OP_MAC:
            if known(a, b, pe.accumulator):
                pe.accumulator = signed(pe.accumulator + a * b, 40)
            else:
                pe.accumulator = None
            result.macs[cluster_index][pe_index] += 1
        elif op == OP_ACC:
            pe.result = saturate16(pe.accumulator >> (b & 15)) if known(b, pe.accumulator) else None
        elif op == OP_SHL:
            pe.result = saturate16(a << (b & 15)) if known(a, b) else None
        elif op == OP_SHR:
            pe.result = a >> (b & 15) if known(a, b) else None
        elif op in (OP_MIN, OP_MAX):
            if known(a, b):
                pe.flag = a < b if op == OP_MIN else a > b
                pe.result = a if pe.flag else b
            else:
                pe.flag = None
                pe.result = None
        elif op == OP_CEQ:
            pe.flag = a == b if known(a, b) else None
            pe.result = a
        elif op == OP_SEL:
            if pe.flag is None:
                pe.result = a if known(a, b) and a == b else None
            else:
                pe.result = a if pe.flag else b

        value = pe.result
        visible = self.item - 1 + WRITE_DISTANCE
        if context.rf_we:
            self.pending_writes[visible].append(("register", cluster_index, pe_index, context.dst, value))
        if context.dm_we:
            write = True
            if self.revision == "B0" and context.pred:
                flag = pe.flag_history[0]
                write = flag if flag is not None else None
            address = context.wr_addr
            if write is None:
                value = None
            if write is None or write:
                result.memory_writes.add((cluster_index, pe_index, address))
                self.pending_writes[visible].append(("memory", cluster_index, pe_index, address, value))


# Command line: run a program written as JSON

def parse_number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def run_program(program):
    array = Array(program.get("revision", "A0"))
    beats = [(parse_number(data), int(last)) for data, last in program.get("ingress", [])]
    report = {"egress": [], "offload": [], "runs": []}
    spaces = {"context": SPACE_CONTEXT, "data": SPACE_DATA, "slot_table": SPACE_SLOT_TABLE,
              "issue": SPACE_ISSUE}
    for step in program["steps"]:
        kind, arguments = next(iter(step.items()))
        if kind == "load":
            array.load(spaces[arguments["space"]], parse_number(arguments["word"]),
                       parse_number(arguments["data"]), arguments.get("cluster"),
                       arguments.get("pe", 0))
        elif kind == "maps":
            array.set_maps(*(parse_number(arguments[name]) for name in
                             ("ingress0", "ingress1", "egress0", "egress1")))
        elif kind == "run":
            outcome = array.run(arguments["start"], arguments["end"], arguments.get("repeat", 0), beats)
            beats = beats[outcome.beats_taken:]
            report["egress"] += ["0x%032x %d" % beat for beat in outcome.egress]
            report["runs"].append({"slots": outcome.slots, "beats_taken": outcome.beats_taken,
                                   "ingress_last": outcome.ingress_last})
        elif kind == "offload":
            report["offload"] += ["0x%04x" % sample for sample in
                                  array.offload(arguments["cluster"], arguments["pe"],
                                                arguments["address"], arguments["count"])]
        elif kind == "core_reset":
            array.core_reset()
        else:
            raise ValueError("unknown step %r" % kind)
    return report


def main():
    parser = argparse.ArgumentParser(description="Run a Microburst-PEA program in the reference model.")
    parser.add_argument("program", help="program as JSON, or - for standard input")
    arguments = parser.parse_args()
    source = sys.stdin if arguments.program == "-" else open(arguments.program)
    with source:
        program = json.load(source)
    try:
        report = run_program(program)
    except ModelError as error:
        print("model error: %s" % error, file=sys.stderr)
        return 1
    json.dump(report, sys.stdout, indent=1)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
