# ----------------------------------------------------------------------------
# xcs_model.py    Reference model of the Isaba-XCS slot scheduler
# ----------------------------------------------------------------------------

PORTS = 16
SLOTS = 252
ADDRESSES = 256
NO_SLOT_VALUE = 255

OK = 0
NO_SLOT = 1
NOT_FOUND = 2
BAD_REQUEST = 3
FLIP_TIMEOUT = 4

STATUS_NAMES = ["OK", "NO_SLOT", "NOT_FOUND", "BAD_REQUEST", "FLIP_TIMEOUT"]

OPCODE_ADD = 1
OPCODE_DELETE = 2
OPCODE_COMMIT = 3

INPUT_SIDE = 0
OUTPUT_SIDE = 1


# request words

def add_word(input_port, output_port, input_timeslot, output_timeslot, tag):
    return (OPCODE_ADD << 30) | (input_port << 26) | (output_port << 22) | \
        (input_timeslot << 14) | (output_timeslot << 6) | (tag & 63)


def delete_word(input_port, output_port, slot, tag):
    return (OPCODE_DELETE << 30) | (input_port << 26) | (output_port << 22) | \
        (slot << 14) | (tag & 63)


def commit_word(tag):
    return (OPCODE_COMMIT << 30) | (tag & 63)


# command words

def set_command(side, port, slot, timeslot):
    return (1 << 29) | (side << 28) | (port << 24) | (slot << 16) | (timeslot << 8)


def exchange_command(input_enable, output_enable, input_port, output_port, slot_a, slot_b):
    word = (2 << 29) | (input_enable << 28) | (output_enable << 27)
    if input_enable:
        word |= input_port << 23
    word |= (output_port << 19) | (slot_a << 8) | slot_b
    return word


def clear_command(input_port, output_port, slot):
    return (3 << 29) | (input_port << 23) | (output_port << 19) | (slot << 8)


def clear_all_command():
    return 4 << 29


def commit_command(page):
    return (5 << 29) | page


# map words

def map_field(valid, select):
    field = (valid << 4) | select
    parity = bin(field).count("1") & 1
    return (parity << 5) | field


def map_word(selects):
    word = 0
    for output_port, input_port in enumerate(selects):
        if input_port is not None:
            word |= map_field(1, input_port) << (6 * output_port)
    return word


# ============================================================================
# Scheduler
# ============================================================================

class Scheduler:
    """Working map, Paull matrix bitmaps and command stream of the core."""

    def __init__(self):
        self.active_page = 0
        self.reset()

    def reset(self):
        self.select = [[None] * PORTS for _ in range(ADDRESSES)]
        self.timeslots = {}
        self.row = [0] * PORTS
        self.column = [0] * PORTS
        self.commands = [clear_all_command()]
        self.recolors = 0
        self.completed = 0

    # bitmaps

    def row_free(self, input_port):
        return [m for m in range(SLOTS) if not (self.row[input_port] >> m) & 1]

    def column_free(self, output_port):
        return [m for m in range(SLOTS) if not (self.column[output_port] >> m) & 1]

    def connect(self, input_port, output_port, slot, timeslots):
        assert self.select[slot][output_port] is None
        assert not (self.row[input_port] >> slot) & 1
        self.select[slot][output_port] = input_port
        self.timeslots[(slot, output_port)] = timeslots
        self.row[input_port] |= 1 << slot
        self.column[output_port] |= 1 << slot

    def disconnect(self, output_port, slot):
        input_port = self.select[slot][output_port]
        timeslots = self.timeslots.pop((slot, output_port))
        self.select[slot][output_port] = None
        self.row[input_port] &= ~(1 << slot)
        self.column[output_port] &= ~(1 << slot)
        return input_port, timeslots

    def input_at(self, output_port, slot):
        return self.select[slot][output_port]

    def output_at(self, input_port, slot):
        for output_port in range(PORTS):
            if self.select[slot][output_port] == input_port:
                return output_port
        return None

    # requests

    def request(self, word):
        """Serve one request word, return (tag, status, slot, alt) and the commands."""
        opcode = (word >> 30) & 3
        tag = word & 63
        first_command = len(self.commands)
        if opcode == OPCODE_ADD:
            status, slot, alt = self.add(word)
        elif opcode == OPCODE_DELETE:
            status, slot, alt = self.delete(word)
        elif opcode == OPCODE_COMMIT:
            status, slot, alt = self.commit()
        else:
            status, slot, alt = BAD_REQUEST, 0, NO_SLOT_VALUE
        self.completed += 1
        return (tag, status, slot, alt), self.commands[first_command:]

    def add(self, word):
        input_port = (word >> 26) & 15
        output_port = (word >> 22) & 15
        input_timeslot = (word >> 14) & 255
        output_timeslot = (word >> 6) & 255
        if input_timeslot >= SLOTS or output_timeslot >= SLOTS:
            return BAD_REQUEST, 0, NO_SLOT_VALUE

        row_free = self.row_free(input_port)
        column_free = self.column_free(output_port)
        if not row_free or not column_free:
            return NO_SLOT, 0, NO_SLOT_VALUE

        both = sorted(set(row_free) & set(column_free))
        if both:
            slot = both[0]
            self.connect(input_port, output_port, slot, (input_timeslot, output_timeslot))
            self.send_sets(input_port, output_port, slot, input_timeslot, output_timeslot)
            return OK, slot, NO_SLOT_VALUE

        slot_a = row_free[0]
        slot_b = column_free[0]
        self.walk(output_port, slot_a, slot_b)
        self.connect(input_port, output_port, slot_a, (input_timeslot, output_timeslot))
        self.send_sets(input_port, output_port, slot_a, input_timeslot, output_timeslot)
        self.recolors += 1
        return OK, slot_a, slot_b

    def walk(self, output_port, slot_a, slot_b):
        """Alternating path from output_port, read on the state before the add."""
        steps = []
        current = output_port
        while True:
            input_port = self.input_at(current, slot_a)
            if input_port is None:
                steps.append((current, None, None))
                break
            next_output = self.output_at(input_port, slot_b)
            steps.append((current, input_port, next_output))
            if next_output is None:
                break
            current = next_output
        assert len(steps) <= PORTS

        moved = []
        for current, input_port, next_output in steps:
            if input_port is None:
                self.commands.append(exchange_command(0, 1, 0, current, slot_a, slot_b))
            else:
                self.commands.append(exchange_command(1, 1, input_port, current, slot_a, slot_b))
                moved.append((input_port, current, slot_a, slot_b))
                if next_output is not None:
                    moved.append((input_port, next_output, slot_b, slot_a))

        removed = []
        for input_port, output_port, old_slot, new_slot in moved:
            removed.append((input_port, output_port, new_slot, self.disconnect(output_port, old_slot)[1]))
        for input_port, output_port, new_slot, timeslots in removed:
            self.connect(input_port, output_port, new_slot, timeslots)
        self.last_path = steps

    def send_sets(self, input_port, output_port, slot, input_timeslot, output_timeslot):
        self.commands.append(set_command(INPUT_SIDE, input_port, slot, input_timeslot))
        self.commands.append(set_command(OUTPUT_SIDE, output_port, slot, output_timeslot))

    def delete(self, word):
        input_port = (word >> 26) & 15
        output_port = (word >> 22) & 15
        slot = (word >> 14) & 255
        if slot >= SLOTS:
            return BAD_REQUEST, 0, NO_SLOT_VALUE
        if self.select[slot][output_port] != input_port:
            return NOT_FOUND, 0, NO_SLOT_VALUE
        self.disconnect(output_port, slot)
        self.commands.append(clear_command(input_port, output_port, slot))
        return OK, slot, NO_SLOT_VALUE

    def commit(self):
        """A commit that flips: the standby page becomes active."""
        target = 1 - self.active_page
        self.commands.append(commit_command(target))
        self.active_page = target
        return OK, target, NO_SLOT_VALUE

    def fabric_reset(self):
        """The fabric side restarts on page 0, so page 1 becomes the standby page.

        A COMMIT whose acknowledged flip a fabric reset clears before fab_page
        shows it has still completed OK naming its target.
        """
        self.active_page = 0

    # views

    def map_words(self):
        return [map_word(self.select[m]) for m in range(ADDRESSES)]

    def connections(self):
        result = set()
        for (slot, output_port), (input_timeslot, output_timeslot) in self.timeslots.items():
            input_port = self.select[slot][output_port]
            result.add((input_port, input_timeslot, output_port, output_timeslot, slot))
        return result


# ============================================================================
# Fabric side: pages and port time switches
# ============================================================================

class Fabric:
    """Two map pages and the port time switches, driven by the command stream."""

    def __init__(self):
        self.page = [[0] * ADDRESSES for _ in range(2)]
        self.active = 0
        self.valid = False
        self.switch = [[[[None] * ADDRESSES for _ in range(2)] for _ in range(PORTS)] for _ in range(2)]

    def standby(self):
        return 1 - self.active

    def command(self, word):
        opcode = (word >> 29) & 7
        page = self.standby()
        if opcode == 1:
            side = (word >> 28) & 1
            port = (word >> 24) & 15
            slot = (word >> 16) & 255
            self.switch[side][port][page][slot] = (word >> 8) & 255
        elif opcode == 2:
            slot_a = (word >> 8) & 255
            slot_b = word & 255
            enables = ((word >> 28) & 1, (word >> 27) & 1)
            ports = ((word >> 23) & 15, (word >> 19) & 15)
            for side in (INPUT_SIDE, OUTPUT_SIDE):
                if enables[side]:
                    table = self.switch[side][ports[side]][page]
                    table[slot_a], table[slot_b] = table[slot_b], table[slot_a]
        elif opcode == 3:
            slot = (word >> 8) & 255
            self.switch[INPUT_SIDE][(word >> 23) & 15][page][slot] = None
            self.switch[OUTPUT_SIDE][(word >> 19) & 15][page][slot] = None
        elif opcode == 4:
            for side in (INPUT_SIDE, OUTPUT_SIDE):
                for port in range(PORTS):
                    self.switch[side][port][page] = [None] * ADDRESSES
        elif opcode == 5:
            self.next_page = word & 1
        else:
            raise ValueError("unknown command %08x" % word)

    def reset(self):
        """A fabric reset: page 0 with no valid page, and the switches follow fab_page to 0."""
        if self.active != 0:
            self.active = 0
            for side in (INPUT_SIDE, OUTPUT_SIDE):
                for port in range(PORTS):
                    self.switch[side][port][1] = list(self.switch[side][port][0])
        self.valid = False

    def flip(self, page, words):
        """The page flip at a multiframe boundary; the switches follow fab_page."""
        self.page[page] = list(words)
        if page != self.active:
            self.active = page
            for side in (INPUT_SIDE, OUTPUT_SIDE):
                for port in range(PORTS):
                    self.switch[side][port][self.standby()] = list(self.switch[side][port][page])
        self.valid = True

    def realised(self):
        """Connections carried by the active map and switch pages."""
        result = set()
        page = self.active
        for slot in range(ADDRESSES):
            word = self.page[page][slot] if self.valid else 0
            for output_port in range(PORTS):
                field = (word >> (6 * output_port)) & 63
                if field & 16:
                    input_port = field & 15
                    result.add((input_port, self.switch[INPUT_SIDE][input_port][page][slot],
                                output_port, self.switch[OUTPUT_SIDE][output_port][page][slot], slot))
        occupied = sum(1 for side in (0, 1) for port in range(PORTS)
                       for entry in self.switch[side][port][page] if entry is not None)
        return result, occupied
