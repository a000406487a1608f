-- one request is outstanding at a time, so the up-to-core fifo is left out.
const
  ROW_WORDS: 4;
  WINDOW_WORDS: 16;
  LUT_DEPTH: 3;
  SEQ_RANGE: 6;
  MIN_LENGTH: 3;
  MAX_LENGTH: 6;
  MISS_LENGTH: 4;

type
  Address: 0..WINDOW_WORDS-1;
  Column: 0..ROW_WORDS-1;
  Seq: 0..SEQ_RANGE-1;
  Offset: 0..MAX_LENGTH-1;
  Length: MIN_LENGTH..MAX_LENGTH;
  Slot: 0..LUT_DEPTH-1;
  Age: 0..WINDOW_WORDS+1;
  Phase: enum { IDLE, NEW, REPLAY };

  -- a word is tagged with the packet and offset it was sent at, and with 6 sequence numbers and
  -- packets of 3 or more words no older word at the same address carries the same tag
  Word: record
    seq: Seq;
    offset: Offset;
  end;

  Entry: record
    valid: boolean;
    seq: Seq;
    start: Address;
    length: Length;
  end;

  Packet: record
    seq: Seq;
    start: Address;
    length: Length;
    offset: Offset;
    slot: Slot;
  end;

  Sent: record
    seq: Seq;
    length: Length;
    age: Age;
  end;

var
  window: array[Address] of Word;
  packer: array[Column] of Word;
  write: Address;
  lut: array[Slot] of Entry;
  head: Slot;
  counter: Seq;
  phase: Phase;
  current: Packet;
  request_valid: boolean;
  request_seq: Seq;

  -- ghost copy of the last packets committed
  sent: array[Slot] of Sent;

  -- link partner
  pending: boolean;
  asked: Seq;
  replaying: boolean;
  expect_replay: Seq;
  expect_new: Seq;
  inside: boolean;
  rx_seq: Seq;
  rx_offset: Offset;
  rx_length: Length;

function Wrap(a: 0..2*WINDOW_WORDS): Address;
begin
  return a % WINDOW_WORDS;
end;

function NextSeq(s: Seq): Seq;
begin
  return (s + 1) % SEQ_RANGE;
end;

function View(a: Address): Word;
begin
  if a / ROW_WORDS = write / ROW_WORDS & a % ROW_WORDS < write % ROW_WORDS then
    return packer[a % ROW_WORDS];
  end;
  return window[a];
end;

function Recoverable(s: Seq): boolean;
begin
  for i: Slot do
    if !isundefined(sent[i].seq) then
      if sent[i].seq = s & sent[i].age <= WINDOW_WORDS then
        return true;
      end;
    end;
  end;
  return false;
end;

function WasSent(s: Seq): boolean;
begin
  for i: Slot do
    if !isundefined(sent[i].seq) then
      if sent[i].seq = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function SentLength(s: Seq): Length;
begin
  for i: Slot do
    if !isundefined(sent[i].seq) then
      if sent[i].seq = s then
        return sent[i].length;
      end;
    end;
  end;
  error "length asked of a packet never sent";
end;

-- link partner
procedure Receive(w: Word; header: boolean; length: Length; replayed: boolean; miss: boolean; named: Seq);
begin
  assert !isundefined(w.seq) & !isundefined(w.offset) "word never written sent";

  if header then
    assert !inside "header inside a packet";
    assert w.offset = 0 "header not at offset 0";

    if pending then
      if replayed then
        assert w.seq = asked "replay of another packet than asked";
        assert Recoverable(asked) "replay of a packet no longer held";
        replaying := true;
        expect_replay := NextSeq(asked);
      else
        assert miss "new packet passed a waiting request";
        assert named = asked "miss names another seq";
        assert !Recoverable(asked) "miss for a packet still held";
        assert w.seq = expect_new "miss packet out of sequence";
        replaying := false;
        undefine expect_replay;
        expect_new := NextSeq(expect_new);
      end;
      pending := false;
      undefine asked;
    elsif replaying then
      assert replayed & w.seq = expect_replay "go-back-n order broken";
      expect_replay := NextSeq(expect_replay);
    else
      assert !replayed & !miss "unexpected replay or miss";
      assert w.seq = expect_new "new packet out of sequence";
      expect_new := NextSeq(expect_new);
    end;

    if replaying then
      if expect_replay = expect_new then
        replaying := false;
        undefine expect_replay;
      end;
    end;

    if replayed then
      assert length = SentLength(w.seq) "replayed length differs";
    end;
    inside := true;
    rx_seq := w.seq;
    rx_offset := 0;
    rx_length := length;
  else
    assert inside "word outside a packet";
    assert w.seq = rx_seq & w.offset = rx_offset + 1 "word differs from the one sent";
    rx_offset := rx_offset + 1;
  end;

  if rx_offset = rx_length - 1 then
    inside := false;
    undefine rx_seq;
    undefine rx_offset;
    undefine rx_length;
  end;
end;

-- commit point
procedure Commit(w: Word);
var column: Column;
var row: 0..WINDOW_WORDS/ROW_WORDS-1;
begin
  for i: Slot do
    if lut[i].valid then
      if lut[i].start = write then
        cover "entry invalidated" true;
        undefine lut[i];
        lut[i].valid := false;
      end;
    end;
  end;

  for i: Slot do
    if !isundefined(sent[i].age) then
      if sent[i].age < WINDOW_WORDS then
        sent[i].age := sent[i].age + 1;
      elsif sent[i].age = WINDOW_WORDS then
        sent[i].age := WINDOW_WORDS+1;
        undefine sent[i].length;
      end;
    end;
  end;

  column := write % ROW_WORDS;
  packer[column] := w;
  if column = ROW_WORDS-1 then
    row := write / ROW_WORDS;
    for k: Column do
      window[row*ROW_WORDS + k] := packer[k];
    end;
    undefine packer;
  end;
  write := Wrap(write + 1);
end;

procedure Start(length: Length; miss: boolean; named: Seq);
var w: Word;
begin
  w.seq := counter;
  w.offset := 0;
  Receive(w, true, length, false, miss, named);
  Commit(w);

  lut[head].valid := true;
  lut[head].seq := counter;
  lut[head].start := Wrap(write + WINDOW_WORDS - 1);
  lut[head].length := length;
  sent[head].seq := counter;
  sent[head].length := length;
  sent[head].age := 1;

  current.seq := counter;
  current.start := lut[head].start;
  current.length := length;
  current.offset := 1;
  current.slot := head;
  phase := NEW;
  head := (head + 1) % LUT_DEPTH;
  counter := NextSeq(counter);
end;

procedure EndPacket();
begin
  phase := IDLE;
  undefine current;
end;

procedure ReplayWord();
var w: Word;
var next: Slot;
var a: Address;
begin
  a := Wrap(current.start + current.offset);
  cover "replay word from the packer" a / ROW_WORDS = write / ROW_WORDS & a % ROW_WORDS < write % ROW_WORDS;
  cover "replay word from the row being filled" a / ROW_WORDS = write / ROW_WORDS & a % ROW_WORDS >= write % ROW_WORDS & write % ROW_WORDS != 0;
  w := View(a);
  Receive(w, current.offset = 0, current.length, true, false, 0);
  if current.offset < current.length - 1 then
    current.offset := current.offset + 1;
    return;
  end;

  next := (current.slot + 1) % LUT_DEPTH;
  if next = head then
    EndPacket();
  else
    assert lut[next].valid "replay reached an invalid entry";
    current.seq := lut[next].seq;
    current.start := lut[next].start;
    current.length := lut[next].length;
    current.offset := 0;
    current.slot := next;
  end;
end;

startstate
begin
  undefine window;
  undefine packer;
  write := 0;
  for i: Slot do
    undefine lut[i];
    lut[i].valid := false;
  end;
  head := 0;
  counter := 0;
  phase := IDLE;
  undefine current;
  request_valid := false;
  undefine request_seq;
  undefine sent;

  pending := false;
  undefine asked;
  replaying := false;
  undefine expect_replay;
  expect_new := 0;
  inside := false;
  undefine rx_seq;
  undefine rx_offset;
  undefine rx_length;
end;

-- partner requests
ruleset s: Seq do
  rule "request" !request_valid ==>
  begin
    request_valid := true;
    request_seq := s;
    assert !pending "second request before the answer";
    cover "request between packets" phase = IDLE;
    cover "request during a new packet" phase = NEW;
    cover "request during a replay" phase = REPLAY;
    pending := true;
    asked := s;
  end;
end;

-- lane
ruleset length: Length do
  rule "new packet" phase = IDLE & !request_valid ==>
  begin
    Start(length, false, 0);
  end;
end;

-- a waiting request wins the mux at the next header, new or replayed
rule "match" request_valid & (phase = IDLE | (phase = REPLAY & current.offset = 0)) ==>
var hit: boolean;
var s: Seq;
begin
  cover "request ends a replay" phase = REPLAY;
  hit := false;
  undefine current;
  s := request_seq;
  request_valid := false;
  undefine request_seq;
  for i: Slot do
    if lut[i].valid then
      if lut[i].seq = s then
        hit := true;
        current.seq := s;
        current.start := lut[i].start;
        current.length := lut[i].length;
        current.offset := 0;
        current.slot := i;
      end;
    end;
  end;

  cover "replay of the oldest entry" hit & current.slot = head;
  cover "miss for an overwritten packet" !hit & WasSent(s);
  cover "miss for a packet not sent" !hit & !WasSent(s);

  if hit then
    phase := REPLAY;
    ReplayWord();
  else
    Start(MISS_LENGTH, true, s);
  end;
end;

rule "new word" phase = NEW ==>
var w: Word;
begin
  w.seq := current.seq;
  w.offset := current.offset;
  Receive(w, false, current.length, false, false, 0);
  Commit(w);
  if current.offset = current.length - 1 then
    EndPacket();
  else
    current.offset := current.offset + 1;
  end;
end;

rule "replay word" phase = REPLAY & !(current.offset = 0 & request_valid) ==>
begin
  ReplayWord();
end;

-- ownership
function Holds(i: Slot; k: Offset): boolean;
var w: Word;
begin
  w := View(Wrap(lut[i].start + k));
  if isundefined(w.seq) then
    return false;
  end;
  return w.seq = lut[i].seq & w.offset = k;
end;

invariant "entry points at overwritten words"
  forall i: Slot do
    lut[i].valid ->
      forall k: Offset do
        (k < lut[i].length & !(phase = NEW & current.slot = i & k >= current.offset)) -> Holds(i, k)
      end
  end;

-- order
invariant "valid entries not a contiguous run ending at the newest"
  forall i: Slot do
    lut[i].valid -> lut[(i + 1) % LUT_DEPTH].valid | (i + 1) % LUT_DEPTH = head
  end;

invariant "entry seq out of ring order"
  forall i: Slot do
    (lut[i].valid & (i + 1) % LUT_DEPTH != head) ->
      lut[(i + 1) % LUT_DEPTH].seq = NextSeq(lut[i].seq)
  end;

invariant "partner and lane disagree on the next seq"
  expect_new = counter;

liveness "request answered" !request_valid;
liveness "new packets resume" phase = NEW;
