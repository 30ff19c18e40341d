from frame import (Frame, SLOTS, SPE_BYTES, COLUMN_TIMES, KIND, OFFSET, SPE, A1, A2, J0,
                   H1_TIME, H2_TIME, H3_TIME, STUFF_TIME, MEMBER_TIME, LATE_OFFSET)
from pointer import encode, I_BITS, D_BITS, CI_WORD, MAX_POINTER

EARLY_TIMES = [t for t in range(H1_TIME) if KIND[t] == SPE]
LATE_TIMES = [t for t in range(H1_TIME, COLUMN_TIMES) if KIND[t] == SPE]
SPE_CACHE = {}


def spe_byte(tag, m, o):
    if o == 0:
        return 0x80 | tag
    if o == 1:
        return m & 0xFF
    if o == 2:
        return (m >> 8) & 0xFF
    if o == 3:
        return tag
    return (tag * 37 + m * 101 + o * 7 + (o * o >> 5)) & 0xFF


def spe_bytes(tag, m):
    key = (tag, m)
    if key not in SPE_CACHE:
        SPE_CACHE[key] = bytes(spe_byte(tag, m, o) for o in range(SPE_BYTES))
    return SPE_CACHE[key]


def spe_number(data):
    return data[1] | (data[2] << 8)


class Tributary:
    def __init__(self, tag, pointer, lead=0, reference=None, member=False):
        self.tag = tag
        self.pointer = pointer
        self.member = member
        if reference is None:
            reference = pointer

        # the first j1 at the reference pointer opens spe 2, and an early member runs lead bytes ahead
        self.index = 2 * SPE_BYTES - (reference + SPE_BYTES - LATE_OFFSET) % SPE_BYTES + lead
        self.ais = False
        self.events = {}

    def emit(self, data, time, j1):
        if j1 and self.index % SPE_BYTES:
            self.index += SPE_BYTES - self.index % SPE_BYTES
        m, o = divmod(self.index, SPE_BYTES)
        data[time] = spe_byte(self.tag, m, o)
        self.index += 1

    def fill(self, data, number):
        event = self.events.get(number)
        old = self.pointer
        data[0] = A1
        data[1] = A2
        data[2] = J0

        # rows 0 to 2 finish the previous spe
        for t in EARLY_TIMES:
            self.emit(data, t, OFFSET[t] == old)
            if self.ais:
                data[t] = 0xFF

        # path ais keeps the payload count running so that a recovered member is in step
        self.ais = event == "ais"
        if self.ais:
            for t in (H1_TIME, H2_TIME, H3_TIME, MEMBER_TIME, MEMBER_TIME + 1):
                data[t] = 0xFF
            for t in LATE_TIMES:
                self.emit(data, t, OFFSET[t] == old)
                data[t] = 0xFF
            return

        # pointer word
        new = old
        word = encode(old)
        if event == "inc":
            new = 0 if old == MAX_POINTER else old + 1
            word = encode(old, invert=I_BITS)
        elif event == "dec":
            new = MAX_POINTER if old == 0 else old - 1
            word = encode(old, invert=D_BITS)
        elif isinstance(event, tuple) and event[0] == "ndf":
            new = event[1]
            word = encode(new, new=True)
        elif isinstance(event, tuple) and event[0] == "new":
            new = event[1]
            word = encode(new)
        elif isinstance(event, tuple) and event[0] == "word":
            word = event[1:]
        if self.member:
            data[H1_TIME], data[H2_TIME] = CI_WORD
            data[MEMBER_TIME], data[MEMBER_TIME + 1] = word
        else:
            data[H1_TIME], data[H2_TIME] = word
            data[MEMBER_TIME] = data[MEMBER_TIME + 1] = 0

        # h3, stuff and rows 3 to 8
        if event == "dec":
            self.emit(data, H3_TIME, new == MAX_POINTER)
        else:
            data[H3_TIME] = 0
        for t in LATE_TIMES:
            if t == STUFF_TIME and event == "inc":
                data[t] = 0
            else:
                self.emit(data, t, OFFSET[t] == new)
        self.pointer = new


def group(slots, pointer, leads=None):
    leads = leads or [0] * len(slots)
    members = {}
    for i, (slot, lead) in enumerate(zip(slots, leads)):
        members[slot] = Tributary(slot, (pointer - lead) % SPE_BYTES, lead, pointer, member=i > 0)
    return members


class Fabric:
    def __init__(self, tributaries=None):
        self.tributaries = dict(tributaries or {})
        self.number = 0
        self.idle = bytearray(COLUMN_TIMES)
        self.idle[0] = A1
        self.idle[1] = A2
        self.idle[2] = J0
        for t in (H1_TIME, H2_TIME, H3_TIME):
            self.idle[t] = 0xFF
        for t in EARLY_TIMES + LATE_TIMES:
            self.idle[t] = 0xFF

    def next_frame(self):
        frame = Frame()
        for slot in range(SLOTS):
            tributary = self.tributaries.get(slot)
            if tributary is None:
                frame.data[slot][:] = self.idle
            else:
                tributary.fill(frame.data[slot], self.number)
        self.number += 1
        return frame
