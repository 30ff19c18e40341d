from frame import COLUMN_TIMES, SPE_BYTES, H1_TIME, H2_TIME, H3_TIME, KIND, SPE
from fabric import spe_bytes, spe_number
from pointer import Receiver


class SpeChecker:
    def __init__(self, expected, follow=None):
        self.expected = dict(expected)
        self.follow = dict(follow or {})
        self.receivers = {e: Receiver(ndf_loss=False) for e in self.expected}
        self.current = {e: None for e in self.expected}
        self.spes = {e: [] for e in self.expected}
        self.events = {e: [] for e in self.expected}
        self.number = 0

    def close(self, e):
        current = self.current[e]
        if current is None:
            return
        stamp, data = current
        m = spe_number(data) if len(data) > 2 else -1
        good = len(data) == SPE_BYTES and bytes(data) == spe_bytes(self.expected[e], m)
        self.spes[e].append((stamp, m, good))

    def frame(self, frame):
        slots = sorted(self.expected)
        data = frame.data
        for time in range(COLUMN_TIMES):
            for e in slots:
                head = self.follow.get(e)
                got = self.receivers[e].take(time, data[e], None if head is None else data[head])
                if time == H2_TIME:
                    self.events[e].append(self.receivers[e].event)
                if got is None:
                    continue
                byte, j1 = got
                if j1:
                    self.close(e)
                    self.current[e] = ((self.number, time), bytearray([byte]))
                elif self.current[e] is not None:
                    self.current[e][1].append(byte)
        self.number += 1

    def good_since(self, e, number):
        return [(stamp, m) for stamp, m, good in self.spes[e] if stamp[0] >= number and good]

    def bad_since(self, e, number):
        return [(stamp, m) for stamp, m, good in self.spes[e] if stamp[0] >= number and not good]

    def steady(self, e, number, count):
        good = self.good_since(e, number)
        if self.bad_since(e, number) or len(good) < count:
            return False
        return all(b[1] == a[1] + 1 for a, b in zip(good, good[1:]))


def slot_in_ais(frame, e):
    data = frame.data[e]
    if data[H1_TIME] != 0xFF or data[H2_TIME] != 0xFF or data[H3_TIME] != 0xFF:
        return False
    return all(data[t] == 0xFF for t in range(H3_TIME, COLUMN_TIMES) if KIND[t] == SPE)
