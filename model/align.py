from frame import SLOTS, SPE_BYTES

RING = 510
WORDS_PER_SLOT = RING // 3
SKEW_LIMIT = 383
FILL_LIMIT = 500
J1_EXPIRY = FILL_LIMIT
READ_GATE = 4
SPACING = 3

ABSENT = "absent"
WAIT = "wait"
HOLD = "hold"
RUN = "run"


def location(slot, position):
    return slot % 4, (slot // 4) * WORDS_PER_SLOT + position // 3, position % 3


def lane_bits(byte, j1):
    value = byte | (j1 << 8)
    parity = 1 - (bin(value).count("1") & 1)
    return value | (parity << 9)


def gray(n):
    return n ^ (n >> 1)


def from_gray(code):
    n = 0
    while code:
        n ^= code
        code >>= 1
    return n


def crossing_code(wp):
    return gray(wp + 1)


def crossing_value(code):
    return from_gray(code) - 1


class Store:
    def __init__(self):
        self.reset()

    def reset(self):
        self.ring = [[0] * RING for _ in range(SLOTS)]
        self.wp = [0] * SLOTS
        self.j1 = [0] * SLOTS
        self.serial = [0] * SLOTS
        self.age = [RING] * SLOTS

    def write(self, slot, byte, j1):
        w = self.wp[slot]
        self.ring[slot][w] = byte | (j1 << 8)
        self.wp[slot] = 0 if w == RING - 1 else w + 1
        if j1:
            self.j1[slot] = w
            self.serial[slot] += 1
            self.age[slot] = 0
        else:
            self.age[slot] += 1

    def fill(self, slot, rp):
        return (self.wp[slot] - rp) % RING


class Path:
    def __init__(self, head, members, context, low, high, provisioned):
        self.head = head
        self.members = members
        self.context = context
        self.low = low
        self.high = high
        self.provisioned = provisioned
        self.state = ABSENT
        self.mark = {}
        self.rp = {m: 0 for m in members}
        self.latest = None
        self.pointer = None
        self.ndf = False
        self.just = None
        self.spacing = 0
        self.minimum = None
        self.closed = None
        self.word = None
        self.skew_alarm = False
        self.fill_alarm = False
        self.j1_alarm = False
        self.alignments = []
        self.adjustments = []

    def key(self):
        return self.head, self.members

    def middle(self):
        return (self.low + self.high) // 2

    def restart(self, store, present):
        self.pointer = None
        self.ndf = False
        self.just = None
        self.minimum = None
        self.closed = None
        self.latest = None
        if self.provisioned and all(present[m] for m in self.members):
            self.state = WAIT
            self.mark = {m: store.serial[m] for m in self.members}
        else:
            self.state = ABSENT

    def align(self, store, slot):
        if any(store.serial[m] <= self.mark[m] for m in self.members):
            return

        # ages are exact here, while the core must drop a j1 above 500 bytes before its ring age wraps
        ages = {m: store.age[m] for m in self.members}
        if max(ages.values()) <= J1_EXPIRY and max(ages.values()) - min(ages.values()) <= SKEW_LIMIT:
            for m in self.members:
                self.rp[m] = store.j1[m]
            self.latest = slot
            self.state = HOLD
            self.alignments.append({m: (store.serial[m], ages[m]) for m in self.members})
            return

        # skew alarm as soon as every member has a j1 since the event
        points = sorted(age % SPE_BYTES for age in ages.values())
        gaps = [b - a for a, b in zip(points, points[1:])] + [points[0] + SPE_BYTES - points[-1]]
        if SPE_BYTES - max(gaps) > SKEW_LIMIT:
            if self.context is not None:
                self.skew_alarm = True
            self.mark = {m: store.serial[m] for m in self.members}

    def fills(self, store):
        return [store.fill(m, self.rp[m]) for m in self.members]

    def decide(self):
        self.just = None
        minimum = self.closed
        self.closed = None
        if self.state != RUN:
            return
        if self.spacing > 0 or self.ndf or minimum is None:
            self.spacing = max(self.spacing - 1, 0)
            return
        if minimum > self.high:
            self.just = "dec"
        elif minimum < self.low:
            self.just = "inc"
