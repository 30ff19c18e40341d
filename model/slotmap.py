from frame import SLOTS

MAP_WORDS = 64
THRESHOLD_BASE = 8
CONTEXT_BASE = 32
LOW = 16
HIGH = 48


def egress_entry(source, first, enable=True):
    return source | (int(first) << 5) | (int(enable) << 6)


def source_entry(head, context=0, grouped=False, valid=True):
    return head | (context << 5) | (int(grouped) << 8) | (int(valid) << 9)


def build(paths, low=LOW, high=HIGH):
    words = [0] * MAP_WORDS
    context = 0
    for path in paths:
        sources, egress = path[0], path[1]
        head = sources[0]
        grouped = len(sources) > 1
        if len(path) > 2:
            context = path[2]

        # source entries
        for s in sources:
            words[s // 3] |= source_entry(head, context if grouped else 0, grouped) << (30 + 10 * (s % 3))

        # egress entries in line order
        for i, e in enumerate(egress):
            words[e // 3] |= egress_entry(sources[i % len(sources)], i == 0) << (10 * (e % 3))

        words[THRESHOLD_BASE + head] = low | (high << 9)
        if grouped:
            mask = sum(1 << s for s in sources)
            words[CONTEXT_BASE + context] = mask | (head << 24) | (1 << 29)
            context += 1
    return words


def single_paths(pairs, low=LOW, high=HIGH):
    return build([([s], [e]) for s, e in pairs], low, high)


class MapView:
    def __init__(self, words, contexts=8):
        self.egress = [None] * SLOTS
        self.entry = [None] * SLOTS
        self.source = [None] * SLOTS
        for k in range(8):
            word = words[k]
            for i in range(3):
                entry = (word >> (10 * i)) & 0x3FF
                self.entry[3 * k + i] = entry & 0x3F
                if entry & 0x40:
                    self.egress[3 * k + i] = (entry & 0x1F, bool(entry & 0x20))
                entry = (word >> (30 + 10 * i)) & 0x3FF
                if entry & 0x200:
                    self.source[3 * k + i] = (entry & 0x1F, (entry >> 5) & 7, bool(entry & 0x100))

        # paths by head slot
        self.paths = {}
        for s, entry in enumerate(self.source):
            if entry is None:
                continue
            head, context, grouped = entry
            if head >= SLOTS or head in self.paths:
                continue
            thresholds = words[THRESHOLD_BASE + head]
            low = thresholds & 0x1FF
            high = (thresholds >> 9) & 0x1FF
            if grouped:
                descriptor = words[CONTEXT_BASE + context]
                mask = descriptor & 0xFFFFFF
                members = frozenset(m for m in range(SLOTS) if mask >> m & 1)
                provisioned = context < contexts and bool(descriptor >> 29 & 1) and bool(members)
                self.paths[head] = (members or frozenset([head]), context, low, high, provisioned)
            elif head == s:
                self.paths[head] = (frozenset([s]), None, low, high, True)
