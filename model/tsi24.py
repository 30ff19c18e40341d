from frame import (Frame, SLOTS, COLUMN_TIMES, KIND, OFFSET, SPE, H2_COLUMN, H3_COLUMN, STUFF_TIME, H1_TIME,
                   WINDOW_TIME, A1, A2, J0)
from pointer import Receiver, encode, I_BITS, D_BITS, CI_WORD, AIS_WORD, MAX_POINTER, NDF_NEW
from align import Store, Path, RING, FILL_LIMIT, READ_GATE, SPACING, ABSENT, WAIT, HOLD, RUN
from slotmap import MapView, MAP_WORDS


class Chip:
    def __init__(self, contexts=8):
        self.contexts = contexts
        self.maps = [[0] * MAP_WORDS, [0] * MAP_WORDS]
        self.reset()

    def reset(self):
        self.active = 0
        self.valid = False
        self.pending = False
        self.refused = False
        self.store = Store()
        self.receivers = [Receiver() for _ in range(SLOTS)]
        self.present = [False] * SLOTS
        self.in_frame = True
        self.ingress_time = 0
        self.reset_datapath()

    def reset_ingress(self):
        self.store.reset()
        for s in range(SLOTS):
            self.receivers[s].reset()
            self.presence(s, False)

    def reset_datapath(self):
        self.paths = {}
        self.source_path = [None] * SLOTS
        self.routes = [None] * SLOTS
        self.entries = [0] * SLOTS
        self.entry_changed = [False] * SLOTS
        self.egress_time = 0
        self.egress_number = 0
        self.output = Frame()
        self.frames = []
        if self.valid:
            self.install(MapView(self.maps[self.active], self.contexts), {})

    # map access

    def write_standby(self, words):
        if self.pending:
            self.refused = True
            return False
        standby = self.maps[1 - self.active]
        for i, word in enumerate(words):
            standby[i] = word
        return True

    def request_swap(self):
        self.pending = True

    def install(self, view, old):
        self.paths = {}
        for head, (members, context, low, high, provisioned) in view.paths.items():
            path = old.get((head, members))
            if path is not None and provisioned and path.provisioned:
                path.context = context
                path.low = low
                path.high = high
            else:
                path = Path(head, members, context, low, high, provisioned)
                path.restart(self.store, self.present)
            self.paths[head] = path
        self.source_path = [None] * SLOTS
        for path in self.paths.values():
            for m in path.members:
                self.source_path[m] = path
        self.routes = [None] * SLOTS
        for e in range(SLOTS):
            self.entry_changed[e] = view.entry[e] != self.entries[e]
        self.entries = list(view.entry)
        for e, entry in enumerate(view.egress):
            if entry is None:
                continue
            source, first = entry
            if source < SLOTS and view.source[source] is not None and self.source_path[source] is not None:
                self.routes[e] = (source, first, self.source_path[source])

    def swap(self):
        self.active = 1 - self.active
        self.valid = True
        self.pending = False
        old = {path.key(): path for path in self.paths.values()}
        self.install(MapView(self.maps[self.active], self.contexts), old)

    # ingress

    def set_in_frame(self, in_frame):
        if self.in_frame and not in_frame:
            for s in range(SLOTS):
                self.receivers[s].lose_frame()
                self.presence(s, False)
        self.in_frame = in_frame

    def presence(self, slot, present):
        if self.present[slot] == present:
            return
        self.present[slot] = present
        path = self.source_path[slot]
        if path is None:
            return
        if not present or path.state == ABSENT:
            path.restart(self.store, self.present)

    def ingress_step(self, data):
        t = self.ingress_time
        kind = KIND[t]
        store = self.store
        receivers = self.receivers
        if not self.in_frame:
            pass
        elif kind == SPE:
            offset = OFFSET[t]
            stuff = t == STUFF_TIME
            arrivals = []
            for s in range(SLOTS):
                r = receivers[s]
                if r.present and not (stuff and r.event == "inc"):
                    j1 = offset == r.pointer
                    store.write(s, data[s][t], j1)
                    if j1:
                        arrivals.append(s)

            # j1 addresses are compared once the whole column is written
            for s in arrivals:
                path = self.source_path[s]
                if path is not None and path.state == WAIT:
                    path.align(store, s)
        elif kind == H2_COLUMN:
            for s in range(SLOTS):
                r = receivers[s]
                r.interpret(data[s])
                self.presence(s, r.present)
        elif kind == H3_COLUMN:
            for s in range(SLOTS):
                r = receivers[s]
                if r.present and r.event == "dec":
                    j1 = r.pointer == MAX_POINTER
                    store.write(s, data[s][t], j1)
                    path = self.source_path[s]
                    if j1 and path is not None and path.state == WAIT:
                        path.align(store, s)
        self.ingress_time = 0 if t == COLUMN_TIMES - 1 else t + 1

    # egress

    def boundary(self):
        for path in self.paths.values():
            path.decide()
        if self.pending:
            self.swap()

    def pointer_words(self):
        for path in self.paths.values():
            if path.state != RUN:
                path.word = None
                continue
            if path.ndf:
                path.just = None
                path.word = encode(path.pointer, new=True)
                path.ndf = False
                path.spacing = SPACING
            elif path.just == "inc":
                path.word = encode(path.pointer, invert=I_BITS)
                path.pointer = 0 if path.pointer == MAX_POINTER else path.pointer + 1
                path.spacing = SPACING
                path.adjustments.append((self.egress_number, "inc"))
            elif path.just == "dec":
                path.word = encode(path.pointer, invert=D_BITS)
                path.pointer = MAX_POINTER if path.pointer == 0 else path.pointer - 1
                path.spacing = SPACING
                path.adjustments.append((self.egress_number, "dec"))
            else:
                path.word = encode(path.pointer)

    def fault(self, path, alarm):
        if alarm is not None and path.context is not None:
            setattr(path, alarm, True)
        path.restart(self.store, self.present)

    def read_paths(self, t, kind):
        store = self.store
        page = {}
        for path in self.paths.values():
            state = path.state
            if state != HOLD and state != RUN:
                continue
            fills = path.fills(store)
            if max(fills) > FILL_LIMIT:
                self.fault(path, "fill_alarm")
                continue

            # hold until the latest member reaches the middle of its window
            if state == HOLD:
                if kind != SPE or store.fill(path.latest, path.rp[path.latest]) < path.middle():
                    continue
                path.state = RUN
                path.pointer = OFFSET[t]
                path.ndf = True

            if kind == SPE:
                reads = not (t == STUFF_TIME and path.just == "inc")
                j1 = OFFSET[t] == path.pointer
            else:
                reads = kind == H3_COLUMN and path.just == "dec"
                j1 = path.pointer == MAX_POINTER
            if reads:
                if min(fills) < READ_GATE:
                    self.fault(path, None)
                    continue
                mismatch = False
                for m in path.members:
                    rp = path.rp[m]
                    value = store.ring[m][rp]
                    path.rp[m] = 0 if rp == RING - 1 else rp + 1
                    page[m] = value & 0xFF
                    mismatch |= (value >> 8) != j1
                if mismatch:
                    self.fault(path, "j1_alarm")
                    continue
                fills = path.fills(store)

            low = min(fills)
            if path.minimum is None or low < path.minimum:
                path.minimum = low
        return page

    def egress_step(self):
        t = self.egress_time
        kind = KIND[t]
        if t == 0:
            self.boundary()
        if t == H1_TIME:
            self.pointer_words()
        if t == WINDOW_TIME:
            for path in self.paths.values():
                path.closed = path.minimum
                path.minimum = None
        page = self.read_paths(t, kind)
        out = self.output.data

        # Pointer words, and a new data flag where the swap changed a slot's entry (source and
        # first, whether enabled or not). A slot that is only enabled sends the pointer as it is.
        if t == H1_TIME:
            for e in range(SLOTS):
                route = self.routes[e] if self.valid else None
                changed = self.entry_changed[e]
                self.entry_changed[e] = False
                if route is None or route[2].state != RUN:
                    out[e][t], out[e][t + 1] = AIS_WORD
                    continue
                path = route[2]
                word = path.word
                if not route[1]:
                    word = CI_WORD
                elif changed and word[0] >> 4 != NDF_NEW:
                    word = encode(path.pointer, new=True)
                    path.spacing = SPACING
                out[e][t], out[e][t + 1] = word

        # payload, or ff in path ais
        elif kind == SPE or kind == H3_COLUMN:
            for e in range(SLOTS):
                route = self.routes[e] if self.valid else None
                if route is None or route[2].state != RUN:
                    out[e][t] = 0xFF
                else:
                    out[e][t] = page.get(route[0], 0)
        elif t < 3:
            value = (A1, A2, J0)[t]
            for e in range(SLOTS):
                out[e][t] = value

        if t == COLUMN_TIMES - 1:
            self.frames.append(self.output)
            self.output = Frame()
            self.egress_time = 0
            self.egress_number += 1
        else:
            self.egress_time = t + 1


class Bench:
    def __init__(self, chip, fabric, ingress_period=1000, egress_period=1000, phase=0):
        self.chip = chip
        self.fabric = fabric
        self.ingress_period = ingress_period
        self.egress_period = egress_period
        self.ingress_clock = phase
        self.egress_clock = 0
        self.data = None
        self.ingress_frames = 0

    def run(self, frames, each_frame=None):
        chip = self.chip
        target = chip.egress_number + frames
        while chip.egress_number < target:
            if self.ingress_clock <= self.egress_clock:
                if chip.ingress_time == 0:
                    self.data = self.fabric.next_frame().data
                    self.ingress_frames += 1
                chip.ingress_step(self.data)
                self.ingress_clock += self.ingress_period
            else:
                number = chip.egress_number
                chip.egress_step()
                self.egress_clock += self.egress_period
                if chip.egress_number != number and each_frame is not None:
                    each_frame(chip.egress_number)
