-- cut down to finish within five minutes: 3 table entries, packets of 5 or 6 words (miss packets 4),
-- 3 parity cycles, a 2-row response fifo, one request at a time and no gearbox underrun.
const
  ROW_WORDS: 4;
  WINDOW_ROWS: 4;
  WINDOW_WORDS: 16;
  LUT_DEPTH: 3;
  SEQ_RANGE: 4;
  MIN_LENGTH: 4;
  MAX_LENGTH: 6;
  SHORT_LENGTH: 5;
  LONG_LENGTH: 6;
  MISS_LENGTH: 4;

  -- 4 rows would hold the whole 16-word window, so the count and the epoch would never matter
  FIFO_DEPTH: 2;

  -- the encoder sends 8 parity words, and 3 is the fewest that still covers match, read and response
  PARITY_CYCLES: 3;

  -- false leaves stale entries in the fifo to be dropped at its head one per cycle
  FLUSH_ON_MOVE: true;

type
  Address: 0..WINDOW_WORDS-1;
  Column: 0..ROW_WORDS-1;
  RowIndex: 0..WINDOW_ROWS-1;
  Seq: 0..SEQ_RANGE-1;
  Offset: 0..MAX_LENGTH-1;
  Length: MIN_LENGTH..MAX_LENGTH;
  Slot: 0..LUT_DEPTH-1;
  Age: 0..WINDOW_WORDS+1;
  Count: 0..FIFO_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  Mode: enum { IDLE, NEW, REPLAY, PARITY };
  Answer: enum { NONE, HIT, MISS };

  Word: record
    seq: Seq;
    offset: Offset;
  end;

  Row: array[Column] of Word;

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

  Response: record
    epoch: boolean;
    stale: boolean;
    row: RowIndex;
    data: Row;
  end;

  Sent: record
    seq: Seq;
    length: Length;
    age: Age;
  end;

var
  -- window
  sram: array[Address] of Word;
  packer: Row;
  write: Address;
  write_pending: boolean;
  write_row: RowIndex;
  write_data: Row;
  lut: array[Slot] of Entry;
  head: Slot;
  counter: Seq;

  -- crossing output register
  request_valid: boolean;
  request_seq: Seq;
  request_fresh: boolean;
  request_between: boolean;

  -- output mux
  mode: Mode;
  parity: 0..PARITY_CYCLES;
  current: Packet;
  skid_valid: boolean;
  skid_length: Length;
  replay_pending: boolean;
  replay_slot: Slot;

  -- match register
  answer: Answer;
  answer_seq: Seq;
  answer_slot: Slot;
  answer_fresh: boolean;
  answer_between: boolean;
  answer_waited: boolean;
  since_match: 0..3;

  -- reader
  reader_row: RowIndex;
  reader_rows: 0..WINDOW_ROWS+1;
  epoch: boolean;
  outstanding: Count;
  inflight: boolean;
  inflight_response: Response;
  fifo: array[FifoIndex] of Response;
  fifo_count: Count;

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

function InPacker(a: Address): boolean;
begin
  return a / ROW_WORDS = write / ROW_WORDS & a % ROW_WORDS < write % ROW_WORDS;
end;

function View(a: Address): Word;
begin
  if InPacker(a) then
    return packer[a % ROW_WORDS];
  end;
  if write_pending & a / ROW_WORDS = write_row then
    return write_data[a % ROW_WORDS];
  end;
  return sram[a];
end;

function Committed(i: Slot): 0..MAX_LENGTH;
begin
  if mode = NEW & current.slot = i then
    return current.offset;
  end;
  return lut[i].length;
end;

function Owned(a: Address): boolean;
begin
  for i: Slot do
    if lut[i].valid then
      if (a + WINDOW_WORDS - lut[i].start) % WINDOW_WORDS < Committed(i) then
        return true;
      end;
    end;
  end;
  return false;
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
  assert !isundefined(w.seq) & !isundefined(w.offset) "stale or unwritten word at the mux";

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
        assert miss "header passed a waiting request";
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
begin
  for i: Slot do
    if lut[i].valid then
      if lut[i].start = write then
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
    assert !write_pending "row write still pending";
    write_pending := true;
    write_row := write / ROW_WORDS;
    write_data := packer;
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
  mode := NEW;
  head := (head + 1) % LUT_DEPTH;
  counter := NextSeq(counter);
end;

function Ready(): boolean;
begin
  if fifo_count = 0 then
    return false;
  end;
  return fifo[0].epoch = epoch;
end;

procedure Dequeue();
begin
  for k: FifoIndex do
    if k < FIFO_DEPTH-1 then
      fifo[k] := fifo[k+1];
    end;
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
  outstanding := outstanding - 1;
end;

procedure Flush();
begin
  outstanding := outstanding - fifo_count;
  undefine fifo;
  fifo_count := 0;
end;

-- one replayed word from the fifo head
procedure ReplayTake();
var a: Address;
var w: Word;
var next: Slot;
begin
  a := Wrap(current.start + current.offset);
  assert fifo[0].row = a / ROW_WORDS "fifo head holds another row";
  assert !fifo[0].stale "stale-epoch response at the mux";
  w := fifo[0].data[a % ROW_WORDS];
  Receive(w, current.offset = 0, current.length, true, false, 0);
  if a % ROW_WORDS = ROW_WORDS-1 | Wrap(a + 1) = write then
    Dequeue();
  end;

  if current.offset < current.length - 1 then
    current.offset := current.offset + 1;
    mode := REPLAY;
    return;
  end;

  next := (current.slot + 1) % LUT_DEPTH;
  if next = head then
    replay_pending := false;
    undefine replay_slot;
    assert fifo_count = 0 & reader_rows = 0 & !inflight & outstanding = 0 "reads left after the replay";
  else
    replay_pending := true;
    replay_slot := next;
  end;
  undefine current;
  mode := PARITY;
  parity := PARITY_CYCLES;
end;

procedure ReplayHeader(i: Slot);
begin
  assert lut[i].valid "replay of an invalid entry";
  current.seq := lut[i].seq;
  current.start := lut[i].start;
  current.length := lut[i].length;
  current.offset := 0;
  current.slot := i;
  ReplayTake();
end;

-- stale words are poisoned so that reading one is caught
procedure Clean();
begin
  for a: Address do
    if !Owned(a) | InPacker(a) | (write_pending & a / ROW_WORDS = write_row) then
      undefine sram[a];
    end;
  end;
  for k: Column do
    if k >= write % ROW_WORDS then
      undefine packer[k];
    end;
  end;

  -- the epoch value matters only against responses, so it is reset when none is left
  if !inflight & fifo_count = 0 then
    epoch := false;
  end;
end;

procedure Tick(arrival: 0..SEQ_RANGE; offer: 0..MAX_LENGTH);
var mode_now: Mode;
var parity_now: 0..PARITY_CYCLES;
var answer_now: Answer;
var packer_now: Row;
var write_now: Address;
var outstanding_now: Count;
var port_busy: boolean;
var taken: boolean;
var hit: boolean;
var words: 1..WINDOW_WORDS;
var response: Response;
var word: Word;
begin
  mode_now := mode;
  parity_now := parity;
  answer_now := answer;
  packer_now := packer;
  write_now := write;
  outstanding_now := outstanding;
  taken := false;

  -- row write from the packer
  port_busy := write_pending;
  if write_pending then
    for k: Column do
      sram[write_row*ROW_WORDS + k] := write_data[k];
    end;
    write_pending := false;
    undefine write_row;
    undefine write_data;
  end;

  -- stale heads leave one per cycle when the fifo is not flushed
  if !FLUSH_ON_MOVE & fifo_count > 0 then
    if fifo[0].epoch != epoch then
      Dequeue();
    end;
  end;

  -- output mux
  switch mode_now
  case NEW:
    word.seq := current.seq;
    word.offset := current.offset;
    Receive(word, false, current.length, false, false, 0);
    Commit(word);
    if current.offset = current.length - 1 then
      undefine current;
      mode := PARITY;
      parity := PARITY_CYCLES;
    else
      current.offset := current.offset + 1;
    end;

  case REPLAY:
    assert Ready() "bubble inside a replayed packet";
    ReplayTake();

  case PARITY:
    parity := parity - 1;
    if parity = 0 then
      mode := IDLE;
    end;

  case IDLE:
    if answer = MISS then
      if since_match >= 3 then
        if answer_between then
          assert answer_fresh & since_match + 1 <= 4 "miss packet over the latency budget";
        end;
        Start(MISS_LENGTH, true, answer_seq);
        taken := true;
      end;
    elsif answer = HIT then
      if Ready() then
        if answer_between then
          assert answer_fresh & since_match + 1 <= 4 "first replayed word over the latency budget";
        end;
        cover "replay answer during a replay" answer_waited & replaying;
        ReplayHeader(answer_slot);
        taken := true;
      end;
    elsif request_valid then
      taken := false;
    elsif replay_pending then
      assert Ready() "idle cycle between replayed packets";
      ReplayHeader(replay_slot);
      taken := true;
    elsif skid_valid then
      Start(skid_length, false, 0);
      skid_valid := false;
      undefine skid_length;
      taken := true;
    end;

    if answer != NONE & !taken then
      assert !answer_waited "idle cycle after parity while a request waited";
      assert since_match < 3 "first answer word late";
      cover "idle cycle after a request in the last parity cycles" !answer_between;
    end;
    if taken & answer != NONE then
      answer := NONE;
      undefine answer_seq;
      undefine answer_slot;
      undefine answer_fresh;
      undefine answer_between;
      undefine answer_waited;
      undefine since_match;
    end;
  end;

  -- response capture with per-word bypass
  if inflight then
    if inflight_response.epoch = epoch then
      response := inflight_response;
      for k: Column do
        if response.row = write_now / ROW_WORDS & k < write_now % ROW_WORDS then
          response.data[k] := packer_now[k];
        end;
      end;
      assert fifo_count < FIFO_DEPTH "response fifo overflow";
      fifo[fifo_count] := response;
      fifo_count := fifo_count + 1;
    else
      cover "stale response dropped" true;
      outstanding := outstanding - 1;
    end;
    inflight := false;
    undefine inflight_response;
  end;

  -- read issue
  cover "read held by the outstanding count" reader_rows > 0 & outstanding_now = FIFO_DEPTH;
  if reader_rows > 0 & outstanding_now < FIFO_DEPTH then
    assert !port_busy "read and row write in the same cycle";
    inflight := true;
    inflight_response.epoch := epoch;
    inflight_response.stale := false;
    inflight_response.row := reader_row;
    for k: Column do
      inflight_response.data[k] := sram[reader_row*ROW_WORDS + k];
    end;
    outstanding := outstanding + 1;
    reader_row := (reader_row + 1) % WINDOW_ROWS;
    reader_rows := reader_rows - 1;
  end;

  -- match
  if request_valid & answer_now = NONE & (mode_now = IDLE | mode_now = PARITY) then
    hit := false;
    for i: Slot do
      if lut[i].valid then
        if lut[i].seq = request_seq then
          hit := true;
          answer_slot := i;
        end;
      end;
    end;

    cover "request replaces a replay" replay_pending;
    cover "request in the first parity cycle" mode_now = PARITY & parity_now = PARITY_CYCLES;
    epoch := !epoch;
    if inflight then
      inflight_response.stale := true;
    end;
    for k: FifoIndex do
      if k < fifo_count then
        fifo[k].stale := true;
      end;
    end;
    if FLUSH_ON_MOVE then
      Flush();
    end;
    replay_pending := false;
    undefine replay_slot;

    if hit then
      answer := HIT;
      reader_row := lut[answer_slot].start / ROW_WORDS;
      words := (write + WINDOW_WORDS - 1 - lut[answer_slot].start) % WINDOW_WORDS + 1;
      reader_rows := (lut[answer_slot].start % ROW_WORDS + words + ROW_WORDS - 1) / ROW_WORDS;
      cover "replay of the whole window" words = WINDOW_WORDS;
      cover "replay starting in the row being filled" lut[answer_slot].start / ROW_WORDS = write / ROW_WORDS & write % ROW_WORDS != 0;
    else
      answer := MISS;
      reader_rows := 0;
      undefine reader_row;
    end;
    answer_seq := request_seq;
    answer_fresh := request_fresh;
    answer_between := request_between;
    answer_waited := mode_now = PARITY & parity_now = PARITY_CYCLES;
    since_match := 0;
    request_valid := false;
    undefine request_seq;
    undefine request_fresh;
    undefine request_between;
  end;

  -- timers
  if answer != NONE then
    if since_match < 3 then
      since_match := since_match + 1;
    end;
  end;
  if request_valid then
    request_fresh := false;
  end;

  -- inputs for the next cycle
  if arrival < SEQ_RANGE then
    assert !pending "second request before the answer";
    request_valid := true;
    request_seq := arrival;
    request_fresh := true;
    request_between := mode = IDLE & answer = NONE;
    pending := true;
    asked := arrival;
  end;
  if offer >= MIN_LENGTH then
    skid_valid := true;
    skid_length := offer;
  end;

  Clean();
end;

startstate
begin
  undefine sram;
  undefine packer;
  write := 0;
  write_pending := false;
  undefine write_row;
  undefine write_data;
  for i: Slot do
    undefine lut[i];
    lut[i].valid := false;
  end;
  head := 0;
  counter := 0;

  request_valid := false;
  undefine request_seq;
  undefine request_fresh;
  undefine request_between;

  mode := IDLE;
  parity := 0;
  undefine current;
  skid_valid := false;
  undefine skid_length;
  replay_pending := false;
  undefine replay_slot;

  answer := NONE;
  undefine answer_seq;
  undefine answer_slot;
  undefine answer_fresh;
  undefine answer_between;
  undefine answer_waited;
  undefine since_match;

  undefine reader_row;
  reader_rows := 0;
  epoch := false;
  outstanding := 0;
  inflight := false;
  undefine inflight_response;
  undefine fifo;
  fifo_count := 0;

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

-- one rule per clock cycle
ruleset arrival: 0..SEQ_RANGE; offer: 0..MAX_LENGTH do
  rule "cycle"
    (arrival = SEQ_RANGE | (!request_valid & !pending)) &
    (offer = 0 | ((offer = SHORT_LENGTH | offer = LONG_LENGTH) & !skid_valid & mode = IDLE))
  ==>
  begin
    Tick(arrival, offer);
  end;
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
        k < Committed(i) -> Holds(i, k)
      end
  end;

-- order
invariant "valid entries not a contiguous run ending at the newest"
  forall i: Slot do
    lut[i].valid -> lut[(i + 1) % LUT_DEPTH].valid | (i + 1) % LUT_DEPTH = head
  end;

invariant "partner and lane disagree on the next seq"
  expect_new = counter;

-- reader
invariant "outstanding count differs from reads in flight and queued"
  FLUSH_ON_MOVE -> outstanding = fifo_count + (inflight ? 1 : 0);

invariant "fifo beyond the outstanding count"
  fifo_count <= outstanding;

liveness "request answered" !request_valid & answer = NONE;

