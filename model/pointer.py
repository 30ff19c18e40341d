from frame import KIND, OFFSET, SPE, H2_COLUMN, H3_COLUMN, STUFF_TIME, H1_TIME, H2_TIME, MEMBER_TIME

NDF_NORMAL = 0b0110
NDF_NEW = 0b1001
I_BITS = 0b1010101010
D_BITS = 0b0101010101
MAX_POINTER = 782
CI_WORD = (0x93, 0xFF)
AIS_WORD = (0xFF, 0xFF)

NORM = "norm"
LOP = "lop"
AIS = "ais"


def ones(x):
    return bin(x).count("1")


def encode(value, new=False, invert=0):
    value ^= invert
    ndf = NDF_NEW if new else NDF_NORMAL
    return (ndf << 4) | (value >> 8), value & 0xFF


def ndf_of(h1):
    field = h1 >> 4
    if ones(field ^ NDF_NORMAL) <= 1:
        return NDF_NORMAL
    if ones(field ^ NDF_NEW) <= 1:
        return NDF_NEW
    return None


def value_of(h1, h2):
    return ((h1 & 3) << 8) | h2


def is_ci(h1, h2):
    return ndf_of(h1) == NDF_NEW and value_of(h1, h2) == 0x3FF


class Interpreter:
    # release 1.1 (ndf_loss False) ended LOP on one NDF and never lost the pointer on NDFs
    def __init__(self, ndf_loss=True):
        self.ndf_loss = ndf_loss
        self.reset()

    def reset(self):
        self.state = LOP
        self.pointer = None
        self.invalid = 0
        self.ais = 0
        self.candidate = None
        self.repeats = 0
        self.ci = False
        self.ci_run = 0
        self.ndf_run = 0
        self.increments = 0
        self.decrements = 0

    def lose(self):
        self.state = LOP
        self.pointer = None
        self.invalid = 0
        self.ais = 0
        self.candidate = None
        self.repeats = 0
        self.ndf_run = 0

    def step(self, h1, h2, member=None):
        # ci flag
        ci = is_ci(h1, h2)
        if ci == self.ci:
            self.ci_run = 0
        else:
            self.ci_run += 1
            if self.ci_run >= 3:
                self.ci = ci
                self.ci_run = 0
        if ci and member is not None:
            h1, h2 = member

        # ndf run, held at seven
        ndf = ndf_of(h1)
        value = value_of(h1, h2)
        valid = value <= MAX_POINTER
        run = self.ndf_run
        self.ndf_run = min(run + 1, 7) if ndf == NDF_NEW and valid else 0

        # ais
        if h1 == 0xFF and h2 == 0xFF:
            self.ais += 1
            self.invalid = 0
            self.candidate = None
            if self.ais >= 3 and self.state != AIS:
                self.state = AIS
                self.pointer = None
                return AIS
            return self.state
        self.ais = 0

        # normal, increment, decrement
        if self.state == NORM and ndf == NDF_NORMAL:
            if value == self.pointer:
                self.invalid = 0
                self.candidate = None
                return NORM
            flipped = value ^ self.pointer
            i_flips = ones(flipped & I_BITS)
            d_flips = ones(flipped & D_BITS)
            if i_flips >= 3 and d_flips <= 2:
                self.pointer = 0 if self.pointer == MAX_POINTER else self.pointer + 1
                self.invalid = 0
                self.candidate = None
                self.increments += 1
                return "inc"
            if d_flips >= 3 and i_flips <= 2:
                self.pointer = MAX_POINTER if self.pointer == 0 else self.pointer - 1
                self.invalid = 0
                self.candidate = None
                self.decrements += 1
                return "dec"

        # new data flag
        if ndf == NDF_NEW and valid:
            if self.ndf_loss and (self.state == LOP or self.state == NORM and run == 7):
                self.state = LOP
                self.pointer = None
                self.invalid = 0
                self.candidate = None
                return LOP
            self.state = NORM
            self.pointer = value
            self.invalid = 0
            self.candidate = None
            return "ndf"

        # three equal new values
        if ndf == NDF_NORMAL and valid:
            if value == self.candidate:
                self.repeats += 1
            else:
                self.candidate = value
                self.repeats = 1
            if self.repeats >= 3:
                self.state = NORM
                self.pointer = value
                self.invalid = 0
                self.candidate = None
                return "new"
        else:
            self.candidate = None

        # in norm a new value waiting for acceptance counts as invalid too
        if self.state == NORM or self.state == AIS and not (ndf == NDF_NORMAL and valid):
            self.invalid += 1
            if self.invalid >= 8:
                # a new value keeps its count into LOP
                self.state = LOP
                self.pointer = None
                self.invalid = 0
                return LOP
        else:
            self.invalid = 0
        return self.state


class Receiver:
    def __init__(self, ndf_loss=True):
        self.interpreter = Interpreter(ndf_loss)
        self.present = False
        self.pointer = None
        self.event = None

    def reset(self):
        self.interpreter.reset()
        self.present = False
        self.pointer = None
        self.event = None

    def lose_frame(self):
        self.interpreter.lose()
        self.interpreter.ci = False
        self.interpreter.ci_run = 0
        self.present = False
        self.pointer = None
        self.event = None

    def interpret(self, data, follow=None):
        if follow is None:
            h1 = data[H1_TIME]
            h2 = data[H2_TIME]
            member = (data[MEMBER_TIME], data[MEMBER_TIME + 1])
        else:
            h1 = follow[H1_TIME]
            h2 = follow[H2_TIME]
            member = None
        self.event = self.interpreter.step(h1, h2, member)
        self.present = self.interpreter.state == NORM
        self.pointer = self.interpreter.pointer

    def take(self, time, data, follow=None):
        kind = KIND[time]
        if kind == SPE:
            if not self.present:
                return None
            if time == STUFF_TIME and self.event == "inc":
                return None
            return data[time], OFFSET[time] == self.pointer
        if kind == H2_COLUMN:
            self.interpret(data, follow)
            return None
        if kind == H3_COLUMN and self.present and self.event == "dec":
            return data[time], self.pointer == MAX_POINTER
        return None
