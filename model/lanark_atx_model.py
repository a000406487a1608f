import collections

LANES = 8
WINDOW_WORDS = 1024
SHADOW_WORDS = 64
MAX_STORED_WORDS = 118
ID_VALUE = 0x4C415458
CONFIG_DEST = 15
TYPE_SHADOW_RESPONSE = 0xF0
TYPE_RETX_MISS = 0xF1

MESSAGE_RETX = 0x1
MESSAGE_SHADOW_WRITE = 0x2
MESSAGE_SHADOW_READ = 0x3
MESSAGE_GPIO = 0x4

SETTING_NAMES = ("enable", "line_length", "line_period", "data_type", "frame_lines")
SETTING_MASKS = (0x1, 0x7F, 0xFFFF, 0xFF, 0xFFFF)
RESET_SETTINGS = (0, 64, 0, 0x2B, 1)

Sent = collections.namedtuple("Sent", "kind words")
Message = collections.namedtuple("Message", "kind argument data")


# crc-32 ieee 802.3

def _crc32_table():
    table = []
    for index in range(256):
        crc = index
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC32_TABLE = _crc32_table()


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC32_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def word_bytes(words):
    return bytes(byte for word in words for byte in (word & 0xFF, (word >> 8) & 0xFF))


def crc32_words(words):
    return crc32_bytes(word_bytes(words))


# crc-16/ccitt

def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def crc16_frame(bits48):
    return crc16_bytes((bits48 & (1 << 48) - 1).to_bytes(6, "big"))


# gf(2^8) and reed-solomon

GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def _generator():
    poly = [1]
    for power in range(16):
        product = poly + [0]
        for index, coefficient in enumerate(poly):
            product[index + 1] ^= gf_mul(coefficient, GF_EXP[power])
        poly = product
    return poly


RS_GENERATOR = _generator()
_GENERATOR_TAPS = [(index, GF_LOG[c]) for index, c in enumerate(RS_GENERATOR[1:]) if c]


def rs_symbols(words):
    """Parity symbols q0 to q15 of the message words H0 to C1."""
    if len(words) > MAX_STORED_WORDS:
        raise ValueError("message longer than %d words" % MAX_STORED_WORDS)
    remainder = [0] * 16
    for symbol in word_bytes(words):
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            log_feedback = GF_LOG[feedback]
            for index, log_tap in _GENERATOR_TAPS:
                remainder[index] ^= GF_EXP[log_feedback + log_tap]
    return remainder


def rs_parity(words):
    symbols = rs_symbols(words)
    return [symbols[2 * j] | symbols[2 * j + 1] << 8 for j in range(8)]


# packets and upstream frames

def packet_body(packet_type, seq, frame, line, payload):
    """Stored words H0 to C1, as committed to the window."""
    if any(word is None for word in payload):
        raise ValueError("payload word unknown")
    words = [(packet_type & 0xFF) << 8 | seq & 0xFF, len(payload), frame & 0xFFFF, line & 0xFFFF]
    words += [word & 0xFFFF for word in payload]
    crc = crc32_words(words)
    return words + [crc & 0xFFFF, crc >> 16]


def build_packet(packet_type, seq, frame, line, payload):
    body = packet_body(packet_type, seq, frame, line, payload)
    return body + rs_parity(body)


def up_frame(message_type, argument, data, reserved=0, crc=None):
    """Sixteen nibbles, first nibble most significant. crc overrides the check value."""
    upper = (message_type & 0xF) << 44 | (reserved & 0xF) << 40 | (argument & 0xFF) << 32 | data & 0xFFFFFFFF
    if crc is None:
        crc = crc16_frame(upper)
    frame = upper << 16 | crc & 0xFFFF
    return [(frame >> (60 - 4 * k)) & 0xF for k in range(16)]


def decode_frame(nibbles):
    frame = 0
    for nibble in nibbles:
        frame = frame << 4 | nibble & 0xF
    return frame


class Lane:
    def __init__(self, index, lut_depth, shadow, sent):
        self.index = index
        self.lut_depth = lut_depth
        self.shadow = shadow
        self.sent = sent
        self.pending = dict(zip(SETTING_NAMES, RESET_SETTINGS))
        self.active = dict(zip(SETTING_NAMES, RESET_SETTINGS))
        self.words = collections.deque()
        self.seq = 0
        self.frame_count = 0
        self.frame_number = 0
        self.line = 0
        self.current = None
        self.window = [0] * WINDOW_WORDS
        self.written = 0
        self.table = [None] * lut_depth
        self.table_next = 0
        self.replay = []
        self.request = None
        self.answer_waiting = False
        self.messages = collections.deque()
        self.controls = collections.deque()
        self.packets_sent = 0
        self.retx_requests = 0
        self.retx_misses = 0
        self.up_crc_errors = 0
        self.up_frame_errors = 0
        self.gpio = 0

    # ingest

    def take(self, data):
        for offset in range(0, len(data), 2):
            high = data[offset + 1] if offset + 1 < len(data) else 0
            self.words.append(data[offset] | high << 8)

    # window and table

    def commit(self, word):
        address = self.written % WINDOW_WORDS
        for entry in self.table:
            if entry is not None and entry[0] and entry[2] == address:
                entry[0] = False
        self.window[address] = word
        self.written += 1

    def entries(self):
        """Valid entries {valid, seq, start, length}, oldest first."""
        ring = (self.table[(self.table_next + k) % self.lut_depth] for k in range(self.lut_depth))
        return [entry for entry in ring if entry is not None and entry[0]]

    def table_seqs(self):
        return [entry[1] for entry in self.entries()]

    def start_packet(self, packet_type, length, frame, line):
        seq = self.seq
        self.seq = (seq + 1) & 0xFF
        self.packets_sent = (self.packets_sent + 1) & 0xFFFF
        header = [packet_type << 8 | seq, length, frame & 0xFFFF, line & 0xFFFF]
        start = self.written % WINDOW_WORDS
        self.commit(header[0])
        self.table[self.table_next] = [True, seq, start, length + 6]
        self.table_next = (self.table_next + 1) % self.lut_depth
        for word in header[1:]:
            self.commit(word)
        return header

    def finish_packet(self, body, kind):
        crc = crc32_words(body)
        for word in (crc & 0xFFFF, crc >> 16):
            self.commit(word)
            body.append(word)
        self.sent.append(Sent(kind, body + rs_parity(body)))

    def send_control(self, packet_type, payload):
        body = self.start_packet(packet_type, len(payload), 0, 0)
        for word in payload:
            self.commit(word)
            body.append(word)
        self.finish_packet(body, "control")

    # upstream messages

    def drain(self):
        # a request holds the crossing output until served, so later messages wait
        while self.messages and self.request is None:
            message = self.messages.popleft()
            address = message.argument & (SHADOW_WORDS - 1)
            if message.kind == MESSAGE_RETX:
                self.request = message.argument
            elif message.kind == MESSAGE_SHADOW_WRITE:
                self.shadow[address] = message.data
            elif message.kind == MESSAGE_SHADOW_READ:
                value = self.shadow[address]
                if value is None:
                    raise ValueError("lane %d shadow word %d read before written" % (self.index, address))
                self.controls.append((TYPE_SHADOW_RESPONSE, [address, value & 0xFFFF, value >> 16, 0]))
            elif message.kind == MESSAGE_GPIO:
                self.gpio = message.data & 0xFF

    def serve(self):
        seq = self.request
        self.request = None
        self.retx_requests = (self.retx_requests + 1) & 0xFFFF
        entries = self.entries()
        match = [position for position, entry in enumerate(entries) if entry[1] == seq]
        if match:
            self.replay = [(entry[2], entry[3]) for entry in entries[match[0]:]]
            self.answer_waiting = True
        else:
            self.replay = []
            self.retx_misses = (self.retx_misses + 1) & 0xFFFF
            self.send_control(TYPE_RETX_MISS, [seq, 0, 0, 0])
        self.drain()

    # packet boundary

    def fill(self):
        body, remaining = self.current
        moved = 0
        while moved < remaining and self.words:
            word = self.words.popleft()
            self.commit(word)
            body.append(word)
            moved += 1
        self.current[1] = remaining - moved
        if self.current[1] == 0:
            self.current = None
            self.finish_packet(body, "video")
        return moved > 0

    def step(self):
        """Send or continue one packet. Returns False when the lane can do nothing."""
        if self.current is not None:
            return self.fill()
        # a second request waits until the first replayed packet has started
        if self.request is not None and not self.answer_waiting:
            self.serve()
            return True
        if self.replay:
            self.answer_waiting = False
            start, length = self.replay.pop(0)
            body = [self.window[(start + k) % WINDOW_WORDS] for k in range(length)]
            self.sent.append(Sent("replay", body + rs_parity(body)))
            return True
        if self.controls:
            self.send_control(*self.controls.popleft())
            return True

        self.active["enable"] = self.pending["enable"]
        if not (self.active["enable"] and self.words):
            return False

        if self.line == 0:
            for name in SETTING_NAMES[1:]:
                self.active[name] = self.pending[name]
            self.frame_number = self.frame_count
            self.frame_count = (self.frame_count + 1) & 0xFFFF
        length = self.active["line_length"]
        body = self.start_packet(self.active["data_type"], length, self.frame_number, self.line)
        self.line += 1
        if self.line >= max(1, self.active["frame_lines"]):
            self.line = 0
        self.current = [body, length]
        self.fill()
        return True

    def register(self, offset):
        if offset <= 0x04:
            return self.pending[SETTING_NAMES[offset]]
        if 0x08 <= offset <= 0x0C:
            return self.active[SETTING_NAMES[offset - 0x08]]
        status = self.active["enable"] | 1 << 1 | (1 << 2 if self.replay else 0)
        values = {
            0x10: self.frame_count,
            0x11: status,
            0x12: None,
            0x13: self.packets_sent,
            0x14: self.retx_requests,
            0x15: self.retx_misses,
            0x16: self.up_crc_errors,
            0x17: self.up_frame_errors,
            0x18: self.gpio,
        }
        if offset not in values:
            raise KeyError(offset)
        return values[offset]

    def write_setting(self, offset, value):
        if offset > 0x04:
            return
        if offset == 0x01 and not 1 <= value <= 112:
            value = 112
        self.pending[SETTING_NAMES[offset]] = value & SETTING_MASKS[offset]


class Model:
    """Events are applied in call order, from power-up.

    With eager set, every lane sends what it can after each event. With eager
    cleared, a lane moves only on step(), which places a request inside a replay.
    Read-back words the model cannot predict (UNDERRUNS, unwritten shadow words) are None.
    """

    def __init__(self, lut_depth=8, eager=True):
        self.lut_depth = lut_depth
        self.eager = eager
        self.shadow = [[None] * SHADOW_WORDS for _ in range(LANES)]
        self.sent = [[] for _ in range(LANES)]
        self.readback = []
        self.in_packet = [False] * 9
        self.dropping = [True] * 9
        self.ingest_dropped = 0
        self.ingest_bad_dest = 0
        self.ingest_format_errors = 0
        self.reset_core_state()

    def reset_core_state(self):
        self.lanes = [Lane(i, self.lut_depth, self.shadow[i], self.sent[i]) for i in range(LANES)]
        self.scratch = 0

    # resets

    def core_reset(self):
        for lane in self.lanes:
            if lane.current is not None:
                lane.sent.append(Sent("cut", lane.current[0]))
        for index in range(9):
            if self.in_packet[index]:
                self.dropping[index] = True
        self.reset_core_state()

    def fab_reset(self):
        self.in_packet = [False] * 9
        self.dropping = [True] * 9
        self.ingest_dropped = 0
        self.ingest_bad_dest = 0
        self.ingest_format_errors = 0

    # ingest

    def beat(self, dest, data=b"", keep=None, last=False):
        if isinstance(data, (bytes, bytearray)):
            if keep is None:
                keep = (1 << len(data)) - 1
            data = int.from_bytes(bytes(data).ljust(16, b"\0"), "little")
        if keep is None:
            keep = 0xFFFF
        if 8 <= dest <= 14:
            self.ingest_bad_dest = (self.ingest_bad_dest + 1) & 0xFF
            return
        if keep == 0 and not last:
            self.ingest_format_errors = (self.ingest_format_errors + 1) & 0xFF
            return
        count = keep.bit_length()
        if keep & (keep + 1):
            self.ingest_format_errors = (self.ingest_format_errors + 1) & 0xFF
            count = 0
        index = 8 if dest == CONFIG_DEST else dest
        self.in_packet[index] = not last
        if self.dropping[index]:
            self.ingest_dropped = (self.ingest_dropped + 1) & 0xFF
            self.dropping[index] = not last
            return

        if dest == CONFIG_DEST:
            if count == 16:
                self.execute(data)
            elif count and keep == (1 << count) - 1:
                self.ingest_format_errors = (self.ingest_format_errors + 1) & 0xFF
        else:
            self.lanes[dest].take(data.to_bytes(16, "little")[:count])
        self.settle()

    def send(self, dest, data, last=True):
        data = bytes(data)
        if not data:
            self.beat(dest, b"", 0, last)
            return
        for offset in range(0, len(data), 16):
            chunk = data[offset:offset + 16]
            self.beat(dest, chunk, None, last and offset + 16 >= len(data))

    def send_words(self, dest, words, last=True):
        self.send(dest, word_bytes(words), last)

    def null_last_beats(self, dests=tuple(range(LANES)) + (CONFIG_DEST,)):
        for dest in dests:
            self.beat(dest, b"", 0, True)

    # configuration

    def command(self, opcode, address, value=0):
        data = (value & 0xFFFFFFFF) << 32 | (address & 0xFFFF) << 16 | opcode & 0xFF
        self.beat(CONFIG_DEST, data, 0xFFFF, True)

    def write(self, address, value):
        self.command(0x01, address, value)

    def read(self, address):
        self.command(0x02, address)

    def execute(self, data):
        opcode = data & 0xFF
        address = (data >> 16) & 0xFFFF
        value = (data >> 32) & 0xFFFFFFFF
        if opcode == 0x01:
            self.write_register(address, value)
        elif opcode == 0x02:
            status, word = self.register(address)
            self.readback += [address << 16 | status, word]
        else:
            self.ingest_format_errors = (self.ingest_format_errors + 1) & 0xFF

    def register(self, address):
        """(status, value) of a host read."""
        fixed = {
            0x0000: ID_VALUE,
            0x0001: self.lut_depth & 0xFF,
            0x0002: self.ingest_dropped,
            0x0003: self.ingest_bad_dest,
            0x0004: self.ingest_format_errors,
            0x0005: self.scratch,
        }
        if address in fixed:
            return 0, fixed[address]
        if 0x0100 <= address < 0x0100 + 0x20 * LANES:
            try:
                return 0, self.lanes[(address - 0x0100) >> 5].register(address & 0x1F)
            except KeyError:
                return 1, 0
        if 0x1000 <= address < 0x1000 + SHADOW_WORDS * LANES:
            return 0, self.shadow[(address - 0x1000) >> 6][address & 0x3F]
        return 1, 0

    def write_register(self, address, value):
        if address == 0x0005:
            self.scratch = value
        elif 0x0100 <= address < 0x0100 + 0x20 * LANES:
            self.lanes[(address - 0x0100) >> 5].write_setting(address & 0x1F, value)
        elif 0x1000 <= address < 0x1000 + SHADOW_WORDS * LANES:
            self.shadow[(address - 0x1000) >> 6][address & 0x3F] = value
        self.settle()

    def readback_pairs(self):
        return [tuple(self.readback[k:k + 2]) for k in range(0, len(self.readback), 2)]

    # upstream

    def up_burst(self, lane, nibbles, cut_by_reset=False):
        """Nibbles taken with up_valid high, then up_valid low (or up_rst_n if cut_by_reset)."""
        target = self.lanes[lane]
        whole = len(nibbles) - len(nibbles) % 16
        for offset in range(0, whole, 16):
            frame = decode_frame(nibbles[offset:offset + 16])
            if crc16_frame(frame >> 16) != frame & 0xFFFF:
                target.up_crc_errors = (target.up_crc_errors + 1) & 0xFFFF
                continue
            kind = frame >> 60
            if (frame >> 56) & 0xF or kind not in (MESSAGE_RETX, MESSAGE_SHADOW_WRITE, MESSAGE_SHADOW_READ, MESSAGE_GPIO):
                target.up_frame_errors = (target.up_frame_errors + 1) & 0xFFFF
                continue
            target.messages.append(Message(kind, (frame >> 48) & 0xFF, (frame >> 16) & 0xFFFFFFFF))
        if whole < len(nibbles) and not cut_by_reset:
            target.up_frame_errors = (target.up_frame_errors + 1) & 0xFFFF
        self.settle()

    def up_message(self, lane, message_type, argument=0, data=0):
        self.up_burst(lane, up_frame(message_type, argument, data))

    def request(self, lane, seq):
        self.up_message(lane, MESSAGE_RETX, seq)

    # lanes

    def settle(self):
        for lane in self.lanes:
            lane.drain()
            while self.eager and lane.step():
                pass

    def step(self, lane):
        target = self.lanes[lane]
        target.drain()
        return target.step()

    def run(self, lane):
        while self.step(lane):
            pass

    def packets(self, lane, kinds=("video", "control", "replay")):
        return [sent.words for sent in self.sent[lane] if sent.kind in kinds]

    def expected_words(self, lane):
        return [word for sent in self.sent[lane] for word in sent.words]
