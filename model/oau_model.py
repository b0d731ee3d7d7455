from collections import OrderedDict

LINE_BYTES = 128
CACHE_ENTRIES = 32
TICKETS = 256
MAX_SIZE = 128
LANES = 32
L2W_CREDITS = 8
MERGE_LIMIT = 4
COUNT_MAX = 0xFFFFFFFF

# Register addresses at each stop
STOP_TOP = 0
STOP_INTAKE = 1
TOP_ID, BIST_CTRL, BIST_STATUS, BIST_CYCLES, RELEASE_STATUS, LINE_COUNT, L2W_STALL_COUNT = range(7)
(INTAKE_ID, CONTROL, STATUS, DROP_COUNT, DROP_TICKET, DROP_WAVE, MISMATCH_COUNT,
 PARITY_COUNT, SIZE_COUNT, STALE_FILL_COUNT, INTAKE_BIST_STATUS) = range(11)
SLICE_ID, SLICE_BIST_STATUS = range(2)

INTAKE_COUNTERS = (DROP_COUNT, MISMATCH_COUNT, PARITY_COUNT, SIZE_COUNT, STALE_FILL_COUNT)


class ModelError(Exception):
    """A request that the unit would stall or that breaks a usage rule."""


def line_address(base, offset):
    return ((base << 30) + offset) >> 7


def byte_address(base, offset):
    return (base << 30) + offset


def parity_error(lane_value, parity_bit):
    return (bin(lane_value).count("1") + parity_bit) & 1


class L2:
    """Counter words and the byte image of the lines written to L2."""

    def __init__(self):
        self.words = {}
        self.requests = []
        self.image = {}
        self.lines = []
        self.flush_group = 0

    def set_word(self, counter, base, offset):
        self.words[counter] = (base & 0xFFFFFF, offset & COUNT_MAX)

    def word(self, counter):
        # Counters that were never set read as base from the address, offset 0
        return self.words.get(counter, ((counter >> 6) & 0xFFFFFF, 0))

    def read(self, counter):
        self.requests.append((False, counter, 0, 0))
        return self.word(counter)

    def write_back(self, counter, offset, group=0):
        base, _ = self.word(counter)
        self.words[counter] = (base, offset)
        self.requests.append((True, counter, offset, group))

    def write_line(self, line, enable, data, poison):
        """One l2w transfer: enable is a 128-bit mask, data 128 bytes."""
        if enable == 0:
            raise ModelError("line without bytes")
        self.lines.append((line, enable, bytes(data), poison))
        for b in range(LINE_BYTES):
            if enable >> b & 1:
                address = line * LINE_BYTES + b
                if address in self.image:
                    raise ModelError("byte 0x%x written twice" % address)
                self.image[address] = (data[b], poison)

    def take_image(self):
        image = self.image
        self.image = {}
        return image


class Ticket:
    def __init__(self, sequence, counter, base, offset, size, wave):
        self.sequence = sequence
        self.counter = counter
        self.base = base
        self.offset = offset
        self.size = size
        self.wave = wave
        self.recorded = False
        self.poison = False


class Oau:
    """The unit, one call for each transfer it accepts, in acceptance order.

    Timing is not modelled, so the lines it writes are one legal sequence. The
    byte image, the enables and the poison of each byte are the same for every
    legal sequence, and the testbench compares only those.
    """

    def __init__(self, l2):
        self.l2 = l2
        self.tag = 0
        self.power_on()

    # RESETS

    def power_on(self):
        self.tag = 0
        self.core_reset()
        self.reset_hold = False

    def core_reset(self):
        """A core reset alone; power_on() clears the hold that it sets."""
        self.reset_hold = True
        self.cache = OrderedDict()
        self.tickets = {}
        self.head = 0
        self.tail = 0
        self.window = {}
        self.pending_line = None
        self.line_count = 0
        self.drop_count = 0
        self.drop_valid = False
        self.drop_ticket = 0
        self.drop_wave = 0
        self.mismatch_count = 0
        self.parity_count = 0
        self.size_count = 0
        self.stale_fill_count = 0

    # RESERVATIONS

    def reserve(self, counter, size, wave):
        """Returns (offset, ticket, wave, hit)."""
        if self.reset_hold:
            raise ModelError("reservation while CONTROL.reset_hold is set")
        if self.tail - self.head >= TICKETS:
            raise ModelError("reservation with 256 tickets in flight")
        if size > MAX_SIZE:
            self.size_count = min(self.size_count + 1, COUNT_MAX)
            size = MAX_SIZE
        hit = counter in self.cache
        if hit:
            self.cache.move_to_end(counter)
        else:
            if len(self.cache) == CACHE_ENTRIES:
                victim, (_, victim_offset) = next(iter(self.cache.items()))
                del self.cache[victim]
                self.l2.write_back(victim, victim_offset)
            self.tag = (self.tag + 1) & 0xFF
            self.cache[counter] = list(self.l2.read(counter))
        entry = self.cache[counter]
        base, offset = entry
        entry[1] = (offset + size) & COUNT_MAX
        ticket = Ticket(self.tail, counter, base, offset, size, wave)
        self.tickets[self.tail] = ticket
        self.tail += 1
        return offset, ticket.sequence % TICKETS, wave, hit

    def flush(self):
        self.l2.flush_group += 1
        for counter, (_, offset) in self.cache.items():
            self.l2.write_back(counter, offset, self.l2.flush_group)
        self.cache.clear()

    def stale_fill(self):
        """A fill response that answers no outstanding read."""
        self.stale_fill_count = min(self.stale_fill_count + 1, COUNT_MAX)

    # RECORDS

    def awaiting(self, ticket):
        for sequence in range(self.head, self.tail):
            entry = self.tickets[sequence]
            if sequence % TICKETS == ticket and not entry.recorded:
                return entry
        return None

    def record(self, ticket, data, mask, parity, wave):
        """data is 128 bytes, lane i in bytes 4i to 4i+3. Returns True if written."""
        entry = self.awaiting(ticket)
        if entry is None:
            self.drop_count = min(self.drop_count + 1, COUNT_MAX)
            if not self.drop_valid:
                self.drop_valid = True
                self.drop_ticket = ticket
                self.drop_wave = wave
            return False
        entry.recorded = True
        lanes = [i for i in range(LANES) if mask >> i & 1]
        if len(lanes) != (entry.size + 3) // 4:
            self.mismatch_count = min(self.mismatch_count + 1, COUNT_MAX)
        if any(parity_error(int.from_bytes(data[4 * i:4 * i + 4], "little"), parity >> i & 1)
               for i in lanes):
            self.parity_count = min(self.parity_count + 1, COUNT_MAX)
            entry.poison = True

        # compaction and exact bytes
        stream = b"".join(data[4 * i:4 * i + 4] for i in lanes)
        stream = (stream + bytes(entry.size))[:entry.size]

        # rotation into window lines 2t and 2t+1
        low = bytearray(LINE_BYTES)
        high = bytearray(LINE_BYTES)
        mask_low = 0
        mask_high = 0
        rotation = entry.offset % LINE_BYTES
        for i, value in enumerate(stream):
            position = rotation + i
            if position < LINE_BYTES:
                low[position] = value
                mask_low |= 1 << position
            else:
                high[position - LINE_BYTES] = value
                mask_high |= 1 << (position - LINE_BYTES)
        self.window[entry.sequence] = (low, mask_low, high, mask_high)
        self.release()
        return True

    # RELEASE

    def release(self):
        """Releases complete tickets from the head, merging lines as the unit may."""
        while self.head < self.tail and self.tickets[self.head].recorded:
            entry = self.tickets[self.head]
            low, mask_low, high, mask_high = self.window.pop(entry.sequence)
            first = line_address(entry.base, entry.offset)
            # a ticket of size zero joins no line, so the line before it leaves
            if entry.size == 0:
                self.send_pending()
            for line, data, enable in ((first, low, mask_low), (first + 1, high, mask_high)):
                if enable == 0:
                    continue
                if self.pending_line is not None and (self.pending_line[0] != line
                                                      or self.pending_line[4] == MERGE_LIMIT):
                    self.send_pending()
                if self.pending_line is None:
                    self.pending_line = [line, bytearray(LINE_BYTES), 0, False, 0]
                pending = self.pending_line
                for b in range(LINE_BYTES):
                    if enable >> b & 1:
                        pending[1][b] = data[b]
                pending[2] |= enable
                pending[3] = pending[3] or entry.poison
                pending[4] += 1
            del self.tickets[self.head]
            self.head += 1
        # merging never waits for a ticket that is not complete
        self.send_pending()

    def send_pending(self):
        if self.pending_line is not None:
            line, data, enable, poison, _ = self.pending_line
            self.l2.write_line(line, enable, data, poison)
            self.line_count = min(self.line_count + 1, COUNT_MAX)
            self.pending_line = None

    # REGISTERS

    def read_register(self, stop, address):
        """Returns (value, error); None as value where timing decides it."""
        if stop == STOP_TOP:
            values = {
                TOP_ID: 0x0100,
                BIST_CTRL: 0,
                BIST_STATUS: 0,
                BIST_CYCLES: 0,
                RELEASE_STATUS: (self.head % 512) | (self.tail % 512) << 16 | L2W_CREDITS << 28,
                LINE_COUNT: None,
                L2W_STALL_COUNT: None,
            }
        elif stop == STOP_INTAKE:
            values = {
                INTAKE_ID: 0x0201,
                CONTROL: int(self.reset_hold) << 1,
                STATUS: self.tail % 512,
                DROP_COUNT: self.drop_count,
                DROP_TICKET: self.drop_ticket | self.drop_valid << 31,
                DROP_WAVE: self.drop_wave,
                MISMATCH_COUNT: self.mismatch_count,
                PARITY_COUNT: self.parity_count,
                SIZE_COUNT: self.size_count,
                STALE_FILL_COUNT: self.stale_fill_count,
                INTAKE_BIST_STATUS: 0,
            }
        elif 2 <= stop <= 5:
            values = {SLICE_ID: 0x0300 | stop, SLICE_BIST_STATUS: 0}
        else:
            return 0, False
        if address not in values:
            return 0, True
        return values[address], False

    def write_register(self, stop, address, value):
        """Returns the error flag of the ring write."""
        if stop == STOP_TOP:
            if address == LINE_COUNT:
                self.line_count = 0
                return False
            if address == L2W_STALL_COUNT:
                return False
            if address == BIST_CTRL:
                raise ModelError("BIST is not modelled")
            return True
        if stop == STOP_INTAKE:
            if address == CONTROL:
                if value & 1:
                    self.flush()
                if value & 2:
                    self.reset_hold = False
                return False
            if address == DROP_TICKET:
                self.drop_valid = False
                return False
            if address in INTAKE_COUNTERS:
                name = {DROP_COUNT: "drop_count", MISMATCH_COUNT: "mismatch_count",
                        PARITY_COUNT: "parity_count", SIZE_COUNT: "size_count",
                        STALE_FILL_COUNT: "stale_fill_count"}[address]
                setattr(self, name, 0)
                return False
            return True
        return 2 <= stop <= 5
