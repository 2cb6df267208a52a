# Lipari-DEMOD chip model

import frontend
import lane
import output

UNITS = 16
BANKS = 10
SLOT_BANKS = 8
TAG_SAMPLES = 1024
BANK_SAMPLES = 128
COUNT_LIMIT = 0xFFFF
MOD_OFF = 3

REGISTER_NAMES = ["plan", "mod_lo", "mod_hi", "min_slot", "sync_min"]
RESET_VALUES = {"plan": 0x0000, "mod_lo": 0x0000, "mod_hi": 0x0000, "min_slot": 0x3C00, "sync_min": 0x0034}

# A slot is taken as released this many sample_clk cycles after the strobe
# that ended it. This is the 200 us drain limit (23,040 core cycles at six
# core cycles a sample_clk cycle) with room for the status words. A write into
# a bank of a slot younger than that may be dropped, so its slot is not predicted.
DRAIN_CYCLES = 4000

# A slot is taken as still waiting to leave for this many sample_clk cycles
# after the strobe that ended it, even with no active unit. Its slot-end marker
# has to pass the sample FIFO, the front end, the scheduler and a lane before
# the four status loads, and the bench sees such a slot leave about 35 cycles
# after its strobe.
LEAVE_MIN_CYCLES = 8

# Status records and soft-bit port
STATUS_RECORDS = 4
STATUS_WORDS = 4
PORT_CYCLES = 2
CORE_CYCLES = 6

PLAN_UNITS = {
    0: [(0, 1), (1, 1), (2, 1), (3, 1)],
    1: [(0, 2), (2, 2)],
    2: [(0, 4)],
    3: [(0, 2), (2, 1), (3, 1)],
}


def decode_word(word):
    return {
        "slot": (word >> 21) & 1,
        "valid": (word >> 20) & 1,
        "tag": (word >> 16) & 0xF,
        "i": (word >> 8) & 0xFF,
        "q": word & 0xFF,
    }


def signed8(value):
    return value - 256 if value & 0x80 else value


def slot_units(config):
    """Active units of a slot, in the order the front end takes them."""
    modulation = (config["mod_hi"] << 16) | config["mod_lo"]
    units = []
    for sector in range(4):
        code = (config["plan"] >> (2 * sector)) & 3
        for tag_offset, width in PLAN_UNITS[code]:
            first_tag = 4 * sector + tag_offset
            unit_modulation = (modulation >> (2 * first_tag)) & 3
            if unit_modulation != MOD_OFF:
                units.append({"first_tag": first_tag, "width": width, "modulation": unit_modulation})
    units.sort(key=lambda unit: (-unit["width"], unit["first_tag"]))
    return units


class Slot:
    def __init__(self, number, config, base_bank, start_cycle):
        self.number = number
        self.config = dict(config)
        self.base_bank = base_bank
        self.start_cycle = start_cycle
        self.end_cycle = None
        self.last_bank_cycle = None
        self.leave_first = None
        self.leave_last = None
        self.sample_words = 0
        self.dropped = 0
        self.busy = 0
        self.ignored = 0
        self.ignored_full = 0
        self.at_risk = 0
        self.tag_count = [0] * UNITS
        self.unknown_reads = 0
        self.bursts = []
        self.streams = {}
        self.missed = 0

    @property
    def predicted(self):
        return self.at_risk == 0

    def status_words(self):
        """Status packet; an unpredicted slot gives the most words it can have dropped."""
        return [
            self.number & 0xFFFF,
            min(self.dropped + self.busy + self.at_risk, COUNT_LIMIT),
            min(self.ignored, COUNT_LIMIT),
            self.missed,
        ]


class Chip:
    """Sample port, registers, slot control and bank ownership of one run from reset."""

    def __init__(self):
        self.pending = dict(RESET_VALUES)
        self.slots = []
        self.current = None
        self.cycle = 0
        self.ambiguous_strobes = 0
        self.ambiguous_records = 0

        # bank contents survive between slots, unknown after power-up
        self.banks = [[[None] * BANK_SAMPLES for _ in range(UNITS)] for _ in range(BANKS)]

    def run(self, words):
        for word in words:
            self.step(word)
        return self

    def step(self, word):
        fields = decode_word(word)
        if fields["slot"] and fields["valid"]:
            self.configure(fields["tag"], (fields["i"] << 8) | fields["q"])
        elif fields["slot"]:
            self.strobe()
        elif fields["valid"]:
            self.sample(fields["tag"], signed8(fields["i"]), signed8(fields["q"]))
        self.cycle += 1

    def configure(self, address, value):
        if address < len(REGISTER_NAMES):
            self.pending[REGISTER_NAMES[address]] = value

    def strobe(self):
        slot = self.current

        # count strobes whose outcome would differ with the pending MIN_SLOT
        if slot is not None:
            active_taken = slot.sample_words >= slot.config["min_slot"]
            pending_taken = slot.sample_words >= self.pending["min_slot"]
            if active_taken != pending_taken:
                self.ambiguous_strobes += 1

        if slot is not None and slot.sample_words < slot.config["min_slot"]:
            slot.ignored += 1
            return

        # ignore a strobe while four ended slots wait to leave
        if slot is not None:
            surely, maybe = self.waiting_slots()
            if surely >= STATUS_RECORDS:
                slot.ignored += 1
                slot.ignored_full += 1
                return
            if maybe >= STATUS_RECORDS:
                self.ambiguous_records += 1

        if slot is not None:
            slot.end_cycle = self.cycle
            self.finish(slot)
            self.leave_window(slot)

        # promote the pending set; the chip keeps settings for five slots that the front end has not
        # finished, which is every slot that can be: the four ended slots waiting to leave and this one
        number = len(self.slots)
        base_bank = (SLOT_BANKS * number) % BANKS
        self.current = Slot(number, self.pending, base_bank, self.cycle)
        self.slots.append(self.current)

    def waiting_slots(self):
        """Ended slots that surely and that maybe still wait to leave the chip."""
        ended = self.finished_slots()
        surely = sum(1 for slot in ended if self.cycle < slot.leave_first)
        maybe = sum(1 for slot in ended if self.cycle < slot.leave_last)
        return surely, maybe

    def leave_window(self, slot):
        """Earliest and latest cycle at which a just-ended slot has left the chip."""
        # an unpredicted slot may find fewer bursts, so count only its status words
        words = STATUS_WORDS
        if slot.predicted:
            words += sum(len(burst["words"]) for burst in slot.bursts)
        # no burst goes to a lane before the front end has read the slot's last bank
        ready = slot.end_cycle if slot.last_bank_cycle is None else slot.last_bank_cycle
        slot.leave_first = max(slot.end_cycle + LEAVE_MIN_CYCLES, ready + words * PORT_CYCLES // CORE_CYCLES)
        slot.leave_last = slot.end_cycle + DRAIN_CYCLES

        # status packets leave in slot order
        if slot.number > 0:
            previous = self.slots[slot.number - 1]
            slot.leave_first = max(slot.leave_first, previous.leave_first)
            slot.leave_last = max(slot.leave_last, previous.leave_last)

    def sample(self, tag, i, q):
        slot = self.current
        if slot is None:
            return
        slot.sample_words += 1
        index = slot.tag_count[tag]
        if index >= TAG_SAMPLES:
            slot.dropped += 1
            return
        slot.tag_count[tag] = index + 1

        # check bank ownership against the slot that used the bank last
        bank_index = index // BANK_SAMPLES
        owner = slot.number - 2 if bank_index < BANKS - SLOT_BANKS else slot.number - 1
        if owner >= 0:
            owner_slot = self.slots[owner]
            if self.cycle < owner_slot.leave_first:
                slot.busy += 1
                return
            if self.cycle < owner_slot.leave_last:
                slot.at_risk += 1
        if bank_index == SLOT_BANKS - 1:
            slot.last_bank_cycle = self.cycle

        bank = (slot.base_bank + bank_index) % BANKS
        self.banks[bank][tag][index % BANK_SAMPLES] = (i, q)

    def stream(self, slot, unit):
        """Read a unit's slot stream back from the banks as the front end and lanes see it."""
        samples = []
        width = unit["width"]
        for k in range(TAG_SAMPLES * width):
            tag = unit["first_tag"] + k % width
            index = k // width
            bank = (slot.base_bank + index // BANK_SAMPLES) % BANKS
            value = self.banks[bank][tag][index % BANK_SAMPLES]
            if value is None:
                slot.unknown_reads += 1
                value = (0, 0)
            samples.append(value)
        return samples

    def finish(self, slot):
        """Demodulate a slot at the strobe that ends it, before any later slot can reuse its banks."""
        for unit in slot_units(slot.config):
            stream = self.stream(slot, unit)
            slot.streams[unit["first_tag"]] = stream
            found = frontend.detect_and_estimate(stream, unit["width"], unit["modulation"], slot.config["sync_min"])
            if found is None:
                slot.missed |= 1 << unit["first_tag"]
                continue
            burst = dict(found)
            burst["modulation"] = unit["modulation"]
            burst["width"] = unit["width"]
            symbols = lane.equalize_burst(stream, burst, found["pilots"])
            words = output.burst_words(symbols, unit["modulation"])
            slot.bursts.append({
                "tag": unit["first_tag"],
                "width": unit["width"],
                "modulation": unit["modulation"],
                "estimate": found,
                "symbols": symbols,
                "words": list(words),
            })

    def finished_slots(self):
        """Slots ended by a taken strobe, in slot order."""
        return [slot for slot in self.slots if slot.end_cycle is not None]


def expected_lines(slots):
    """Soft-port words of finished slots in reference order, 0x3FFFFF for an unpredicted slot."""
    lines = []
    for slot in slots:
        if slot.predicted:
            for burst in slot.bursts:
                words = burst["words"]
                for position, data in enumerate(words):
                    last = 1 if position == len(words) - 1 else 0
                    lines.append((1 << 21) | (last << 20) | (burst["tag"] << 16) | data)
        else:
            lines.append(0x3FFFFF)
        for index, data in enumerate(slot.status_words()):
            lines.append((1 << 20) | (index << 16) | data)
    return lines
