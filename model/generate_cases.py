#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py    Testbench vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcs_model as xm

# entry kinds of a vector file
KIND_REQUEST = 0x01
KIND_COMPLETION = 0x02
KIND_COMMAND = 0x03
KIND_MAP = 0x04
KIND_ACTION = 0x10
KIND_END = 0xFF

# bench actions
ACTION_WAIT_IDLE = 1
ACTION_CORE_RESET = 2
ACTION_COMMAND_HOLD = 3
ACTION_COMMAND_RELEASE = 4
ACTION_LOSE_FLIP = 5

# The fabric reset that loses a flip is asserted this long after the edge that
# takes it (ps), more than one core_clk period, so the core has seen the acknowledge.
LOST_FLIP_PHASE_PS = 10000


def command_hash(commands):
    value = 0
    for word in commands:
        value = ((value << 5) | (value >> 27)) & 0xFFFFFFFF
        value ^= word
    return value


class CaseWriter:
    """Runs requests through the model and records the vectors."""

    def __init__(self, name, list_commands):
        self.name = name
        self.list_commands = list_commands
        self.entries = []
        self.scheduler = xm.Scheduler()
        self.fabric = xm.Fabric()
        self.tag = 0
        self.input_timeslots = [set() for _ in range(xm.PORTS)]
        self.output_timeslots = [set() for _ in range(xm.PORTS)]
        self.results = []
        self.record_commands(self.scheduler.commands)

    def entry(self, kind, payload):
        self.entries.append((kind, payload))

    def record_commands(self, commands):
        for word in commands:
            self.fabric.command(word)
            if self.list_commands:
                self.entry(KIND_COMMAND, word)

    def action(self, code, argument=0):
        self.entry(KIND_ACTION, (argument << 8) | code)

    def next_tag(self):
        self.tag = (self.tag + 1) & 63
        return self.tag

    def send(self, word):
        self.entry(KIND_REQUEST, word)
        completion, commands = self.scheduler.request(word)
        tag, status, slot, alt = completion
        packed = (tag << 19) | (status << 16) | (slot << 8) | alt
        packed |= len(commands) << 32
        packed |= command_hash(commands) << 64
        self.entry(KIND_COMPLETION, packed)
        self.record_commands(commands)
        self.results.append((word, completion, commands))
        return completion, commands

    # requests with timeslot bookkeeping

    def free_timeslot(self, used, choose):
        free = [t for t in range(xm.SLOTS) if t not in used]
        return choose(free)

    def add(self, input_port, output_port, choose=min):
        input_timeslot = self.free_timeslot(self.input_timeslots[input_port], choose) \
            if len(self.input_timeslots[input_port]) < xm.SLOTS else 0
        output_timeslot = self.free_timeslot(self.output_timeslots[output_port], choose) \
            if len(self.output_timeslots[output_port]) < xm.SLOTS else 0
        completion, commands = self.send(
            xm.add_word(input_port, output_port, input_timeslot, output_timeslot, self.next_tag()))
        if completion[1] == xm.OK:
            self.input_timeslots[input_port].add(input_timeslot)
            self.output_timeslots[output_port].add(output_timeslot)
        return completion, commands

    def delete(self, input_port, output_port, slot):
        timeslots = self.scheduler.timeslots.get((slot, output_port))
        completion, commands = self.send(xm.delete_word(input_port, output_port, slot, self.next_tag()))
        if completion[1] == xm.OK:
            self.input_timeslots[input_port].discard(timeslots[0])
            self.output_timeslots[output_port].discard(timeslots[1])
        return completion, commands

    def commit(self):
        completion, commands = self.send(xm.commit_word(self.next_tag()))
        words = self.scheduler.map_words()
        self.fabric.flip(completion[2], words)
        realised, occupied = self.fabric.realised()
        expected = self.scheduler.connections()
        assert realised == expected, "committed map and time switches differ from the model"
        assert occupied == 2 * len(expected), "stray time switch entries"
        for word in words:
            self.entry(KIND_MAP, word)
        return completion

    def commit_lost(self):
        """A COMMIT whose flip a fabric reset clears after the acknowledge."""
        self.action(ACTION_LOSE_FLIP, LOST_FLIP_PHASE_PS)
        completion, commands = self.send(xm.commit_word(self.next_tag()))
        assert completion[1] == xm.OK
        self.fabric.reset()
        self.scheduler.fabric_reset()
        realised, _ = self.fabric.realised()
        assert not realised, "a page carries traffic after the fabric reset"
        for word in self.scheduler.map_words():
            self.entry(KIND_MAP, word)
        return completion

    def core_reset(self):
        self.action(ACTION_CORE_RESET)
        self.scheduler.reset()
        self.input_timeslots = [set() for _ in range(xm.PORTS)]
        self.output_timeslots = [set() for _ in range(xm.PORTS)]
        self.record_commands(self.scheduler.commands)

    def place(self, input_port, output_port, slot):
        completion, _ = self.add(input_port, output_port)
        assert completion[1] == xm.OK and completion[2] == slot and completion[3] == 255, \
            "construction put %d->%d in slot %d, not %d" % (input_port, output_port, completion[2], slot)

    def write(self, path, generator_line):
        with open(path, "w") as handle:
            handle.write("// %s: generated by model/generate_cases.py from model/xcs_model.py, do not edit\n"
                         % os.path.basename(path))
            handle.write("// %s\n" % generator_line)
            for kind, payload in self.entries + [(KIND_END, 0)]:
                handle.write("%02x%024x\n" % (kind, payload))


# ============================================================================
# Directed constructions
# ============================================================================

def build_two_paths(case):
    """State in which add 0->0 and then add 0->15 each walk 15 steps."""
    for k in range(14):
        case.place(k + 1, k, 0)
    case.place(15, 15, 0)
    for k in range(1, 15):
        case.place(k, k, 1)
    case.place(0, 15, 1)
    case.place(15, 0, 1)
    case.place(14, 15, 2)
    for k in range(1, 14):
        case.place(k, k + 1, 2)
    case.place(15, 0, 2)
    for slot in range(3, xm.SLOTS):
        case.place(0, 15, slot)
    assert case.delete(15, 0, 1)[0][1] == xm.OK
    assert case.delete(15, 15, 0)[0][1] == xm.OK


def longest_add(case, input_port, output_port, slot_a, slot_b):
    completion, commands = case.add(input_port, output_port)
    exchanges = [word for word in commands if (word >> 29) == 2]
    assert completion[1:] == (xm.OK, slot_a, slot_b), completion
    assert len(exchanges) == 15, len(exchanges)
    return completion


def build_r11(case):
    """Review case R11: a = 5, b = 70, path ending at row 3."""
    for slot in range(5):
        case.place(1, 0, slot)
    case.place(3, 0, 5)
    for slot in range(6, 70):
        case.place(1, 0, slot)
    for slot in range(5):
        case.place(0, 15, slot)
    for slot in range(5, 70):
        case.place(2, 15, slot)
    for slot in range(70, xm.SLOTS):
        case.place(0, 15, slot)
    for slot in range(5, 70):
        assert case.delete(2, 15, slot)[0][1] == xm.OK


def build_r5(case):
    """Review case R5: C (3 to 7) in slot 5, moved to slot 9 by add 1 to 7."""
    for slot in range(5):
        case.place(2, 7, slot)
    case.place(3, 7, 5)
    for slot in range(6, 9):
        case.place(2, 7, slot)
    for slot in range(5):
        case.place(1, 15, slot)
    for slot in range(5, 9):
        case.place(4, 15, slot)
    for slot in range(9, xm.SLOTS):
        case.place(1, 15, slot)
    for slot in range(5, 9):
        assert case.delete(4, 15, slot)[0][1] == xm.OK


def directed():
    case = CaseWriter("directed", list_commands=True)

    # longest paths
    build_two_paths(case)
    case.action(ACTION_WAIT_IDLE)
    longest_add(case, 0, 0, 0, 1)
    case.action(ACTION_WAIT_IDLE)
    longest_add(case, 0, 15, 2, 0)
    case.action(ACTION_WAIT_IDLE)

    # full row, full column, malformed words
    assert case.add(0, 5)[0][1] == xm.NO_SLOT
    assert case.add(5, 15)[0][1] == xm.NO_SLOT
    assert case.send(0x0000002A)[0][1] == xm.BAD_REQUEST
    assert case.send(0x3FFFFFC0 | 0x15)[0][1] == xm.BAD_REQUEST
    assert case.send(xm.add_word(2, 3, 252, 0, case.next_tag()))[0][1] == xm.BAD_REQUEST
    assert case.send(xm.add_word(2, 3, 0, 255, case.next_tag()))[0][1] == xm.BAD_REQUEST
    assert case.send(xm.delete_word(1, 1, 252, case.next_tag()))[0][1] == xm.BAD_REQUEST
    assert case.delete(2, 1, 0)[0][1] == xm.NOT_FOUND
    assert case.delete(1, 1, 3)[0][1] == xm.NOT_FOUND
    case.commit()
    case.commit()
    case.action(ACTION_WAIT_IDLE)

    # R11
    case.core_reset()
    build_r11(case)
    case.action(ACTION_WAIT_IDLE)
    completion, commands = case.add(0, 0)
    assert completion[1:] == (xm.OK, 5, 70) and len(commands) == 3
    case.action(ACTION_WAIT_IDLE)
    case.commit()

    # R5
    case.core_reset()
    build_r5(case)
    completion, commands = case.add(1, 7)
    assert completion[1:] == (xm.OK, 5, 9)
    assert case.delete(3, 7, 5)[0][1] == xm.NOT_FOUND
    assert case.delete(3, 7, 9)[0][1] == xm.OK
    assert case.delete(1, 7, 5)[0][1] == xm.OK
    case.commit()

    # R8: two 15-step adds behind a stopped command link
    case.core_reset()
    build_two_paths(case)
    case.action(ACTION_WAIT_IDLE)
    case.action(ACTION_COMMAND_HOLD)
    longest_add(case, 0, 0, 0, 1)
    longest_add(case, 0, 15, 2, 0)
    case.commit()
    case.action(ACTION_COMMAND_RELEASE, 600)
    case.action(ACTION_WAIT_IDLE)

    # Flips lost to a fabric reset after the acknowledge: from page 1 to 0,
    # from page 0 with no valid page to 1, and from page 0 to 1.
    if case.scheduler.active_page == 0:
        case.commit()
    case.action(ACTION_WAIT_IDLE)
    assert case.commit_lost()[2] == 0
    case.action(ACTION_WAIT_IDLE)
    case.add(4, 9)
    assert case.commit_lost()[2] == 1
    case.action(ACTION_WAIT_IDLE)
    assert case.commit()[2] == 1
    case.action(ACTION_WAIT_IDLE)
    case.add(9, 4)
    assert case.commit()[2] == 0
    case.action(ACTION_WAIT_IDLE)
    assert case.commit_lost()[2] == 1
    case.action(ACTION_WAIT_IDLE)
    assert case.commit()[2] == 1
    case.action(ACTION_WAIT_IDLE)
    return case


def workload(seed):
    case = CaseWriter("workload", list_commands=False)
    generator = random.Random(seed)
    pairs = []
    for _ in range(xm.SLOTS):
        outputs = list(range(xm.PORTS))
        generator.shuffle(outputs)
        pairs.extend((input_port, outputs[input_port]) for input_port in range(xm.PORTS))
    generator.shuffle(pairs)
    input_order = [generator.sample(range(xm.SLOTS), xm.SLOTS) for _ in range(xm.PORTS)]
    output_order = [generator.sample(range(xm.SLOTS), xm.SLOTS) for _ in range(xm.PORTS)]
    input_count = [0] * xm.PORTS
    output_count = [0] * xm.PORTS
    for input_port, output_port in pairs:
        input_timeslot = input_order[input_port][input_count[input_port]]
        output_timeslot = output_order[output_port][output_count[output_port]]
        input_count[input_port] += 1
        output_count[output_port] += 1
        completion, _ = case.send(xm.add_word(input_port, output_port, input_timeslot,
                                              output_timeslot, case.next_tag()))
        assert completion[1] == xm.OK
    assert all(case.scheduler.row[p] == (1 << xm.SLOTS) - 1 for p in range(xm.PORTS))
    case.action(ACTION_WAIT_IDLE)
    case.commit()
    case.action(ACTION_WAIT_IDLE)
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=4032)
    arguments = parser.parse_args()

    case = directed()
    case.write(os.path.join(arguments.out, "directed.hex"), "directed cases: longest paths, R5, R8, R11")
    print("directed: %d entries, %d requests" % (len(case.entries), len(case.results)))

    case = workload(arguments.seed)
    case.write(os.path.join(arguments.out, "workload.hex"), "reload of 4,032 connections, seed %d" % arguments.seed)
    exchanges = sum(1 for _, _, commands in case.results for word in commands if (word >> 29) == 2)
    longest = max(sum(1 for word in commands if (word >> 29) == 2) for _, _, commands in case.results)
    print("workload: %d entries, %d recolors, %d exchanges, longest path %d steps"
          % (len(case.entries), case.scheduler.recolors, exchanges, longest))


if __name__ == "__main__":
    main()
