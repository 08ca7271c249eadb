-- Ring exchange of three engines with two-word blocks and one-word links

const
  ENGINES: 3;
  WORDS: 2;                        -- payload words of a block
  MAX_STEPS: 4;
  LAST: ENGINES - 1;
  SETUP_PACKETS: 3 * ENGINES;      -- row load and two load blocks an engine
  PC_START: SETUP_PACKETS;
  PC_RUN: SETUP_PACKETS + 1;
  PC_READ: SETUP_PACKETS + 2;
  PC_DONE: SETUP_PACKETS + ENGINES + 2;

type
  engine_t: 0..ENGINES-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  steps_t: 1..MAX_STEPS;
  step_t: 0..MAX_STEPS;
  hops_t: 0..ENGINES-1;
  buffer_t: 0..1;

  packet_t: enum { ROW_LOAD, LOAD_BLOCK, START, RUN_BLOCK, READ_REQUEST,
                   READ_RESPONSE, STATUS, ABORT };

  -- one block word: whose block, which word, how many steps updated it
  data_t: record
    origin: engine_t;
    block: buffer_t;
    index: word_t;
    updates: step_t;
    pad: boolean;
  end;

  link_word_t: record
    header: boolean;
    kind: packet_t;                -- header fields
    hops: hops_t;
    arg: step_t;
    reply: hops_t;
    source: engine_t;
    error_bit: boolean;
    data: data_t;                  -- payload field
  end;

  link_t: record
    full: boolean;
    word: link_word_t;
  end;

  receive_t: enum { RX_HEADER, RX_FORWARD, RX_LOAD, RX_RUN, RX_DROP };
  transmit_t: enum { TX_IDLE, TX_FORWARD, TX_RESPONSE, TX_STATUS, TX_RUN, TX_ABORT };

  engine_state_t: record
    running: boolean;
    finished: boolean;
    error_bit: boolean;
    aborted: boolean;
    rows: boolean;
    loaded: array[buffer_t] of boolean;
    buf: array[buffer_t] of array[word_t] of data_t;

    -- compute
    compute_step: step_t;
    computed: count_t;

    -- exchange of step exchange_step, refilling buffer (exchange_step - 1) mod 2
    exchange_step: step_t;
    exchanging: boolean;
    sent: count_t;
    received: count_t;
    blocks_in: step_t;

    -- receive side
    rx: receive_t;
    rx_left: count_t;
    rx_index: count_t;
    rx_buffer: buffer_t;

    -- transmit side
    tx: transmit_t;
    tx_word: link_word_t;
    tx_header_due: boolean;
    tx_index: count_t;
    tx_buffer: buffer_t;
    tx_pad: boolean;
    status_due: boolean;
    abort_due: boolean;
  end;

  scenario_t: enum { NORMAL, STRAY, ABORTED };

  host_state_t: record
    pc: 0..PC_DONE;
    scenario: scenario_t;
    extra_sent: boolean;
    sending: boolean;
    word: link_word_t;
    header_due: boolean;
    left: count_t;
    index: count_t;
    status_seen: array[engine_t] of boolean;
    waiting: boolean;
    response_source: engine_t;
    response_index: count_t;
    responses: 0..ENGINES + 1;
  end;

var
  engine: array[engine_t] of engine_state_t;
  link: array[engine_t] of link_t;       -- link e runs from engine e to engine e+1
  host: host_state_t;
  steps: steps_t;

-- HELPERS

function next(e: engine_t): engine_t;
begin
  return (e + 1) % ENGINES;
end;

function previous(e: engine_t): engine_t;
begin
  return (e + ENGINES - 1) % ENGINES;
end;

function length(kind: packet_t): count_t;
begin
  switch kind
  case LOAD_BLOCK, RUN_BLOCK, READ_RESPONSE: return WORDS;
  else return 0;
  endswitch;
end;

-- The block that engine e computes in step s has visited s / 2 engines before.
function expected(e: engine_t; s: step_t; w: word_t; updates: step_t): data_t;
var d: data_t;
begin
  d.origin := (e + ENGINES * MAX_STEPS - s / 2) % ENGINES;
  d.block := s % 2;
  d.index := w;
  d.updates := updates;
  d.pad := false;
  return d;
end;

function header(kind: packet_t; hops: hops_t; source: engine_t): link_word_t;
var h: link_word_t;
begin
  undefine h;
  h.header := true;
  h.kind := kind;
  h.hops := hops;
  h.source := source;
  return h;
end;

function payload(d: data_t): link_word_t;
var p: link_word_t;
begin
  undefine p;
  p.header := false;
  p.data := d;
  return p;
end;

-- A buffer reads as whole unless an exchange is refilling it.
function readable(e: engine_t; b: buffer_t): count_t;
begin
  if engine[e].exchanging & (engine[e].exchange_step - 1) % 2 = b then
    return engine[e].received;
  endif;
  return WORDS;
end;

function quiet(e: engine_t): boolean;
begin
  return !engine[e].running & engine[e].rx = RX_HEADER & engine[e].tx = TX_IDLE
         & !engine[e].status_due & !engine[e].abort_due & !link[e].full;
end;

-- HOST TAP ON LINK ENGINES-1

procedure observe(w: link_word_t);
var s: engine_t;
begin
  if w.header then
    if w.kind = STATUS then
      if w.arg = 1 then
        assert !host.status_seen[w.source] "status packet seen twice";
        host.status_seen[w.source] := true;
      endif;
    elsif w.kind = READ_RESPONSE then
      host.response_source := w.source;
      host.response_index := 0;
    endif;
  elsif !isundefined(host.response_source) then
    s := host.response_source;
    assert w.data = expected(s, steps - 1, host.response_index, (steps - 1) / 2 + 1)
      "read-out returned a wrong word";
    host.response_index := host.response_index + 1;
    if host.response_index = WORDS then
      undefine host.response_source;
      undefine host.response_index;
      assert host.waiting "read response without a request";
      host.waiting := false;
    endif;
  endif;
end;

procedure push(e: engine_t; w: link_word_t);
begin
  assert !link[e].full "push into a full link";
  link[e].full := true;
  link[e].word := w;
  if e = LAST then
    observe(w);
  endif;
end;

procedure pop(e: engine_t);
begin
  link[previous(e)].full := false;
  undefine link[previous(e)].word;
end;

-- RUN CONTROL

procedure start_run(e: engine_t);
begin
  assert engine[e].rows & engine[e].loaded[0] & engine[e].loaded[1]
    "run started before its setup arrived";
  engine[e].running := true;
  engine[e].compute_step := 0;
  engine[e].computed := 0;
  engine[e].exchange_step := 1;
  engine[e].exchanging := false;
  engine[e].blocks_in := 0;
end;

procedure end_run(e: engine_t);
begin
  engine[e].running := false;
  engine[e].finished := true;
  engine[e].status_due := true;
  undefine engine[e].compute_step;
  undefine engine[e].computed;
  undefine engine[e].exchange_step;
  undefine engine[e].exchanging;
  undefine engine[e].sent;
  undefine engine[e].received;
  undefine engine[e].blocks_in;
end;

-- The buffer of step x - 1 is handed to the exchange of step x after its last
-- write-back and once the exchange of step x - 1 has ended, at the first
-- such moment.
procedure hand_over(e: engine_t);
begin
  if engine[e].running & !engine[e].exchanging
     & engine[e].exchange_step < steps
     & engine[e].compute_step >= engine[e].exchange_step then
    engine[e].exchanging := true;
    engine[e].sent := 0;
    engine[e].received := 0;
  endif;
end;

procedure finish_exchange(e: engine_t);
begin
  if engine[e].sent = WORDS & engine[e].received = WORDS then
    engine[e].exchanging := false;
    engine[e].exchange_step := engine[e].exchange_step + 1;
    undefine engine[e].sent;
    undefine engine[e].received;
    hand_over(e);
  endif;
end;

procedure transmit(e: engine_t; mode: transmit_t; w: link_word_t);
begin
  engine[e].tx := mode;
  engine[e].tx_word := w;
  engine[e].tx_header_due := true;
  engine[e].tx_index := 0;
end;

procedure transmit_done(e: engine_t);
begin
  engine[e].tx := TX_IDLE;
  undefine engine[e].tx_word;
  undefine engine[e].tx_header_due;
  undefine engine[e].tx_index;
  undefine engine[e].tx_buffer;
  engine[e].tx_pad := false;
end;

procedure receive_done(e: engine_t);
begin
  engine[e].rx := RX_HEADER;
  undefine engine[e].rx_left;
  undefine engine[e].rx_index;
  undefine engine[e].rx_buffer;
end;

-- The packet is counted off whole and dropped.
procedure drop(e: engine_t; kind: packet_t);
begin
  pop(e);
  if length(kind) = 0 then
    receive_done(e);
  else
    engine[e].rx := RX_DROP;
    engine[e].rx_left := length(kind);
  endif;
end;

-- The engine may claim its link only when the host is not sending on it.
function link_free(e: engine_t): boolean;
begin
  return e != LAST | !host.sending;
end;

-- START

startstate
begin
  undefine engine;
  undefine link;
  undefine host;
  undefine steps;
  for e: engine_t do
    engine[e].running := false;
    engine[e].finished := false;
    engine[e].error_bit := false;
    engine[e].aborted := false;
    engine[e].rows := false;
    engine[e].loaded[0] := false;
    engine[e].loaded[1] := false;
    engine[e].rx := RX_HEADER;
    engine[e].tx := TX_IDLE;
    engine[e].tx_pad := false;
    engine[e].status_due := false;
    engine[e].abort_due := false;
    link[e].full := false;
    host.status_seen[e] := false;
  endfor;
  host.pc := 0;
  host.scenario := NORMAL;
  host.extra_sent := false;
  host.sending := false;
  host.waiting := false;
  host.responses := 0;
end;

-- HOST

-- Setup packet k goes to engine k / 3: a row load, then load blocks 0 and 1.
rule "host setup packet"
  host.pc < SETUP_PACKETS & !host.sending
==>
var e: engine_t; k: 0..2;
begin
  e := host.pc / 3;
  k := host.pc % 3;
  if k = 0 then
    host.word := header(ROW_LOAD, e, 0);
  else
    host.word := header(LOAD_BLOCK, e, 0);
    host.word.arg := k - 1;
  endif;
  host.sending := true;
  host.header_due := true;
  host.left := length(host.word.kind);
  host.index := 0;
  host.pc := host.pc + 1;
end;

ruleset s: steps_t; c: scenario_t do
  rule "host start"
    host.pc = PC_START & !host.sending
  ==>
  begin
    steps := s;
    host.scenario := c;
    host.word := header(START, LAST, 0);
    host.sending := true;
    host.header_due := true;
    host.left := 0;
    host.pc := PC_RUN;
  end;
endruleset;

-- A stray row load to engine 0 in the run, or an abort.
rule "host stray or abort"
  host.pc = PC_RUN & !host.sending & !host.extra_sent & host.scenario != NORMAL
  & exists e: engine_t do engine[e].running endexists
==>
begin
  if host.scenario = STRAY then
    host.word := header(ROW_LOAD, 0, 0);
  else
    host.word := header(ABORT, 0, 0);
  endif;
  host.extra_sent := true;
  host.sending := true;
  host.header_due := true;
  host.left := 0;
end;

-- Read-out starts once every status has passed.
rule "host run ends"
  host.pc = PC_RUN & !host.sending
  & forall e: engine_t do host.status_seen[e] endforall
==>
begin
  if host.scenario = ABORTED then
    host.pc := PC_DONE;
  else
    host.pc := PC_READ;
  endif;
end;

rule "host read request"
  host.pc >= PC_READ & host.pc < PC_DONE & !host.sending & !host.waiting
==>
var e: engine_t;
begin
  e := host.pc - PC_READ;
  host.word := header(READ_REQUEST, e, 0);
  host.word.arg := (steps - 1) % 2;
  host.word.reply := LAST - e;
  host.sending := true;
  host.header_due := true;
  host.left := 0;
  host.waiting := true;
  host.responses := host.responses + 1;
  host.pc := host.pc + 1;
end;

rule "host sends a word"
  host.sending & !link[LAST].full
  & (!host.header_due | engine[LAST].tx = TX_IDLE | engine[LAST].tx_header_due)
==>
var d: data_t;
begin
  if host.header_due then
    link[LAST].full := true;
    link[LAST].word := host.word;
    host.header_due := false;
  else
    d.origin := host.word.hops;
    d.block := host.word.arg;
    d.index := host.index;
    d.updates := 0;
    d.pad := false;
    link[LAST].full := true;
    link[LAST].word := payload(d);
    host.index := host.index + 1;
    host.left := host.left - 1;
  endif;
  if host.left = 0 & !host.header_due then
    host.sending := false;
    undefine host.word;
    undefine host.header_due;
    undefine host.left;
    undefine host.index;
  endif;
end;

rule "host done"
  host.pc = PC_DONE & !host.waiting & !host.sending
  & forall e: engine_t do quiet(e) endforall
==>
begin
  assert host.scenario = ABORTED | host.responses = ENGINES "read-out incomplete";
end;

ruleset e: engine_t do

  -- COMPUTE

  -- Fetch and write-back of one word. The fetch waits on the received count.
  rule "compute word"
    engine[e].running & engine[e].compute_step < steps
    & readable(e, engine[e].compute_step % 2) > engine[e].computed
  ==>
  var b: buffer_t; w: word_t; s: step_t;
  begin
    s := engine[e].compute_step;
    b := s % 2;
    w := engine[e].computed;
    assert engine[e].buf[b][w] = expected(e, s, w, s / 2)
           | (engine[e].buf[b][w].pad & host.scenario = ABORTED)
      "compute read an old or wrong word";
    if !engine[e].buf[b][w].pad then
      engine[e].buf[b][w].updates := engine[e].buf[b][w].updates + 1;
    endif;
    engine[e].computed := w + 1;
    if engine[e].computed = WORDS then
      engine[e].compute_step := s + 1;
      engine[e].computed := 0;
      hand_over(e);
    endif;
  end;

  -- EXCHANGE

  rule "end of run"
    engine[e].running & engine[e].compute_step = steps
    & engine[e].exchange_step = steps & engine[e].blocks_in = steps - 1
    & engine[e].tx = TX_IDLE
  ==>
  begin
    end_run(e);
  end;

  -- TRANSMIT

  rule "transmit run block"
    engine[e].running & engine[e].exchanging & engine[e].sent = 0
    & engine[e].tx = TX_IDLE & !engine[e].status_due & !engine[e].abort_due
  ==>
  var h: link_word_t;
  begin
    h := header(RUN_BLOCK, 0, e);
    h.arg := engine[e].exchange_step - 1;
    transmit(e, TX_RUN, h);
    engine[e].tx_buffer := (engine[e].exchange_step - 1) % 2;
  end;

  rule "transmit abort"
    engine[e].tx = TX_IDLE & engine[e].abort_due
  ==>
  begin
    transmit(e, TX_ABORT, header(ABORT, 0, e));
    engine[e].abort_due := false;
  end;

  rule "transmit status"
    engine[e].tx = TX_IDLE & engine[e].status_due & !engine[e].abort_due
  ==>
  var h: link_word_t;
  begin
    h := header(STATUS, LAST, e);
    h.arg := 1;
    h.error_bit := engine[e].error_bit;
    transmit(e, TX_STATUS, h);
    engine[e].status_due := false;
  end;

  rule "transmit header"
    engine[e].tx != TX_IDLE & engine[e].tx_header_due & !link[e].full & link_free(e)
  ==>
  begin
    push(e, engine[e].tx_word);
    engine[e].tx_header_due := false;
    if length(engine[e].tx_word.kind) = 0 then
      transmit_done(e);
    endif;
  end;

  -- Run block and read response payload. A run block of an aborted run is
  -- padded.
  rule "transmit payload"
    (engine[e].tx = TX_RUN | engine[e].tx = TX_RESPONSE)
    & !engine[e].tx_header_due & !link[e].full
  ==>
  var w: word_t; d: data_t;
  begin
    w := engine[e].tx_index;
    if engine[e].tx_pad then
      undefine d;
      d.pad := true;
      push(e, payload(d));
    else
      push(e, payload(engine[e].buf[engine[e].tx_buffer][w]));
    endif;
    if engine[e].tx = TX_RUN & !engine[e].tx_pad then
      engine[e].sent := w + 1;
    endif;
    engine[e].tx_index := w + 1;
    if engine[e].tx_index = length(engine[e].tx_word.kind) then
      if engine[e].tx = TX_RUN & !engine[e].tx_pad then
        transmit_done(e);
        finish_exchange(e);
      else
        transmit_done(e);
      endif;
    endif;
  end;

  -- RECEIVE IN IDLE

  rule "idle forward"
    !engine[e].running & engine[e].rx = RX_HEADER & link[previous(e)].full
    & link[previous(e)].word.hops > 0 & link[previous(e)].word.kind != ABORT
    & engine[e].tx = TX_IDLE & !engine[e].status_due & !engine[e].abort_due
  ==>
  var h: link_word_t;
  begin
    h := link[previous(e)].word;
    h.hops := h.hops - 1;
    transmit(e, TX_FORWARD, h);
    pop(e);
    if length(h.kind) > 0 then
      engine[e].rx := RX_FORWARD;
      engine[e].rx_left := length(h.kind);
    endif;
    if h.kind = START then
      start_run(e);
    endif;
  end;

  rule "idle packet"
    !engine[e].running & engine[e].rx = RX_HEADER & link[previous(e)].full
    & (link[previous(e)].word.hops = 0 | link[previous(e)].word.kind = ABORT)
    & (link[previous(e)].word.kind != READ_REQUEST
       | (engine[e].tx = TX_IDLE & !engine[e].status_due & !engine[e].abort_due))
  ==>
  var h: link_word_t;
  begin
    h := link[previous(e)].word;
    switch h.kind
    case ROW_LOAD:
      pop(e);
      engine[e].rows := true;
    case LOAD_BLOCK:
      pop(e);
      engine[e].rx := RX_LOAD;
      engine[e].rx_left := WORDS;
      engine[e].rx_index := 0;
      engine[e].rx_buffer := h.arg;
      engine[e].loaded[h.arg] := true;
    case START:
      pop(e);
      start_run(e);
    case RUN_BLOCK:
      assert host.scenario = ABORTED "run block reached an idle engine";
      engine[e].error_bit := true;
      drop(e, h.kind);
    case READ_REQUEST:
      pop(e);
      transmit(e, TX_RESPONSE, header(READ_RESPONSE, h.reply, e));
      engine[e].tx_word.arg := h.arg;
      engine[e].tx_buffer := h.arg;
    case ABORT:
      pop(e);
      engine[e].aborted := true;
    else
      drop(e, h.kind);
    endswitch;
  end;

  rule "forward payload"
    engine[e].rx = RX_FORWARD & link[previous(e)].full & !link[e].full
    & !engine[e].tx_header_due
  ==>
  begin
    push(e, link[previous(e)].word);
    pop(e);
    engine[e].rx_left := engine[e].rx_left - 1;
    if engine[e].rx_left = 0 then
      receive_done(e);
      transmit_done(e);
    endif;
  end;

  rule "load payload"
    engine[e].rx = RX_LOAD & link[previous(e)].full
  ==>
  begin
    engine[e].buf[engine[e].rx_buffer][engine[e].rx_index] := link[previous(e)].word.data;
    pop(e);
    engine[e].rx_index := engine[e].rx_index + 1;
    if engine[e].rx_index = WORDS then
      receive_done(e);
    endif;
  end;

  rule "drop payload"
    engine[e].rx = RX_DROP & link[previous(e)].full
  ==>
  begin
    pop(e);
    engine[e].rx_left := engine[e].rx_left - 1;
    if engine[e].rx_left = 0 then
      receive_done(e);
    endif;
  end;

  -- RECEIVE IN RUN

  rule "run block header"
    engine[e].running & engine[e].rx = RX_HEADER & link[previous(e)].full
    & link[previous(e)].word.kind = RUN_BLOCK & link[previous(e)].word.hops = 0
    & engine[e].blocks_in < steps - 1
  ==>
  begin
    assert link[previous(e)].word.arg = engine[e].blocks_in "run block out of order";
    pop(e);
    engine[e].rx := RX_RUN;
    engine[e].rx_index := 0;
  end;

  -- Word w of the refill is written only after word w was sent.
  rule "run block payload"
    engine[e].running & engine[e].rx = RX_RUN & link[previous(e)].full
    & engine[e].exchanging & engine[e].exchange_step = engine[e].blocks_in + 1
    & engine[e].sent > engine[e].rx_index
  ==>
  var d: data_t; w: word_t; upstream: engine_t; s: step_t;
  begin
    w := engine[e].rx_index;
    d := link[previous(e)].word.data;
    upstream := previous(e);
    s := engine[e].blocks_in;
    assert d = expected(upstream, s, w, s / 2 + 1)
           | (d.pad & host.scenario = ABORTED)
      "run block word changed on the way";
    engine[e].buf[(engine[e].exchange_step - 1) % 2][w] := d;
    pop(e);
    engine[e].received := w + 1;
    engine[e].rx_index := w + 1;
    if engine[e].rx_index = WORDS then
      engine[e].blocks_in := engine[e].blocks_in + 1;
      receive_done(e);
    endif;
    finish_exchange(e);
  end;

  -- Until the last run block is in, any other packet is dropped with the
  -- error set. After it, such a packet waits in the receive FIFO.
  rule "run drops packet"
    engine[e].running & engine[e].rx = RX_HEADER & link[previous(e)].full
    & link[previous(e)].word.kind != ABORT
    & !(link[previous(e)].word.kind = RUN_BLOCK & link[previous(e)].word.hops = 0)
    & engine[e].blocks_in < steps - 1
  ==>
  begin
    assert host.scenario = STRAY & e = 0 & link[previous(e)].word.kind = ROW_LOAD
      "packet lost in a run";
    engine[e].error_bit := true;
    drop(e, link[previous(e)].word.kind);
  end;

  rule "run abort"
    engine[e].running & engine[e].rx = RX_HEADER & link[previous(e)].full
    & link[previous(e)].word.kind = ABORT
  ==>
  begin
    pop(e);
    engine[e].aborted := true;
    engine[e].abort_due := true;
    if engine[e].tx = TX_RUN & engine[e].tx_header_due then
      transmit_done(e);
    elsif engine[e].tx = TX_RUN then
      engine[e].tx_pad := true;
    endif;
    end_run(e);
  end;

endruleset;

-- PROPERTIES

invariant "error only from a stray packet or an abort"
  forall e: engine_t do
    engine[e].error_bit -> (host.scenario = ABORTED | (host.scenario = STRAY & e = 0))
  endforall;

invariant "abort only in an aborted run"
  forall e: engine_t do
    engine[e].aborted -> host.scenario = ABORTED
  endforall;

-- An idle engine has no part of a run block ahead of it.
invariant "no idle engine with a run block coming"
  host.scenario != ABORTED ->
  forall e: engine_t do
    engine[e].finished -> (engine[previous(e)].tx != TX_RUN & engine[e].rx != RX_RUN)
  endforall;

invariant "every status seen at the end"
  host.pc >= PC_READ -> forall e: engine_t do host.status_seen[e] endforall;

-- COVERAGE

cover "late upstream block in the last step"
  exists e: engine_t do
    engine[e].running & steps >= 2 & engine[e].compute_step = steps
    & engine[e].exchanging & engine[e].exchange_step = steps - 1
    & engine[e].received < WORDS
  endexists;

cover "link pause in the middle of a block with compute waiting"
  exists e: engine_t do
    engine[e].running & engine[e].rx = RX_RUN & engine[e].rx_index > 0
    & !link[previous(e)].full & engine[e].compute_step < steps
    & readable(e, engine[e].compute_step % 2) <= engine[e].computed
  endexists;

cover "stray packet dropped" engine[0].error_bit & host.scenario = STRAY;

cover "stray packet held until idle"
  engine[0].running & engine[0].blocks_in = steps - 1 & link[LAST].full
  & link[LAST].word.header & link[LAST].word.kind = ROW_LOAD;

cover "abort reaches every engine"
  forall e: engine_t do engine[e].aborted endforall;
