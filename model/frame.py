SLOTS = 24
ROWS = 9
COLUMNS = 90
TOH_COLUMNS = 3
COLUMN_TIMES = ROWS * COLUMNS
WORDS_PER_ROW = 720
WORDS_PER_FRAME = ROWS * WORDS_PER_ROW
SPE_BYTES = 783
LATE_OFFSET = 522

A1 = 0xF6
A2 = 0x28
J0 = 0x01

TOH = 0
H1_COLUMN = 1
H2_COLUMN = 2
H3_COLUMN = 3
SPE = 4

H1_TIME = 3 * COLUMNS
H2_TIME = H1_TIME + 1
H3_TIME = H1_TIME + 2
STUFF_TIME = H1_TIME + 3
MEMBER_TIME = 2 * COLUMNS


def column_kind(time):
    row, column = divmod(time, COLUMNS)
    if column >= TOH_COLUMNS:
        return SPE
    if row == 3:
        return (H1_COLUMN, H2_COLUMN, H3_COLUMN)[column]
    return TOH


def column_offset(time):
    row, column = divmod(time, COLUMNS)
    if column < TOH_COLUMNS:
        return -1
    if row >= 3:
        return (row - 3) * 87 + column - TOH_COLUMNS
    return LATE_OFFSET + row * 87 + column - TOH_COLUMNS


KIND = [column_kind(t) for t in range(COLUMN_TIMES)]
OFFSET = [column_offset(t) for t in range(COLUMN_TIMES)]


class Frame:
    def __init__(self):
        self.data = [bytearray(COLUMN_TIMES) for _ in range(SLOTS)]


def word_column(w):
    if w < 8 * TOH_COLUMNS:
        return w // 8
    return TOH_COLUMNS + (w - 8 * TOH_COLUMNS) // 8


WINDOW_TIME = 8 * COLUMNS + word_column(560)


def odd_parity(data, spe, marker):
    ones = bin(data).count("1") + spe + marker
    return 1 - (ones & 1)


def to_words(frame):
    words = []
    for row in range(ROWS):
        for w in range(WORDS_PER_ROW):
            k = w % 8
            i = row * COLUMNS + word_column(w)
            data = (frame.data[3 * k][i] << 16) | (frame.data[3 * k + 1][i] << 8) | frame.data[3 * k + 2][i]
            spe = int(w >= 8 * TOH_COLUMNS)
            marker = int(row == 0 and w == 16)
            words.append((data, spe, marker, odd_parity(data, spe, marker)))
    return words


class Framer:
    def __init__(self):
        self.in_frame = False
        self.position = None
        self.bad = 0
        self.misplaced = False
        self.parity_errors = 0
        self.lof_events = 0
        self.frame = Frame()
        self.frames = []

    def push(self, word):
        data, spe, marker, parity = word
        if odd_parity(data, spe, marker) != parity:
            self.parity_errors += 1
        marked = marker and not spe

        # hunt
        if self.position is None:
            if not marked:
                return
            self.position = 16
            self.misplaced = False
        else:
            self.position = (self.position + 1) % WORDS_PER_FRAME

            # expected word
            if self.position == 16 and self.in_frame:
                if marked and not self.misplaced:
                    self.bad = 0
                else:
                    self.bad += 1
                self.misplaced = False
                if self.bad >= 3:
                    self.in_frame = False
                    self.lof_events += 1
                    self.position = None
                    self.frame = Frame()
                    return
            elif self.position == 16:
                if marked:
                    self.in_frame = True
                    self.bad = 0

            # marker elsewhere
            elif marked:
                if self.in_frame:
                    self.misplaced = True
                else:
                    self.position = 16

        # deframe
        row, w = divmod(self.position, WORDS_PER_ROW)
        k = w % 8
        i = row * COLUMNS + word_column(w)
        self.frame.data[3 * k][i] = data >> 16
        self.frame.data[3 * k + 1][i] = (data >> 8) & 0xFF
        self.frame.data[3 * k + 2][i] = data & 0xFF
        if self.position == WORDS_PER_FRAME - 1:
            self.frames.append((self.frame, self.in_frame))
            self.frame = Frame()
