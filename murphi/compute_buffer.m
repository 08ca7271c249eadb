-- Compute side of one engine against its block buffers, cycle by cycle

const
  KEYS: 3;
  KEY_WORDS: 2;                    -- word 0 K and V, word 1 dK and dV
  BLOCK_WORDS: KEYS * KEY_WORDS;
  ROWS: 2;
  MAX_STEPS: 4;
  DRAIN: 2;                        -- cycles from the last pair to write-back

type
  key_t: 0..KEYS-1;
  row_t: 0..ROWS;
  field_t: 0..KEY_WORDS;
  word_t: 0..BLOCK_WORDS-1;
  count_t: 0..BLOCK_WORDS;
  steps_t: 1..MAX_STEPS;
  step_t: 0..MAX_STEPS;
  buffer_t: 0..1;
  set_t: 0..1;

  -- A word carries the exchange that brought it (0 for the load block) and
  -- the step whose write-back it holds.
  data_t: record
    arrival: step_t;
    index: word_t;
    written: step_t;
  end;

  set_mode_t: enum { FREE, LOADING, READY, DRAINING, WRITE_BACK };

  operand_set_t: record
    mode: set_mode_t;
    step: step_t;
    key: key_t;
    accumulator: data_t;           -- dK and dV word as fetched
    drain: 0..DRAIN;
  end;

  fifo_t: record
    full: boolean;
    word: data_t;
  end;

var
  steps: steps_t;
  running: boolean;
  memory: array[buffer_t] of array[word_t] of data_t;
  operand: array[set_t] of operand_set_t;

  -- pair issue and operand fetch pointers
  issue_step: step_t;
  issue_key: key_t;
  issue_row: row_t;
  fetch_step: step_t;
  fetch_key: key_t;
  fetch_field: field_t;

  -- hand-over of the buffer of step handover_step, one cycle after its last
  -- write-back
  handover: boolean;
  handover_step: step_t;

  -- exchange of step exchange_step refills buffer (exchange_step - 1) mod 2
  exchanging: boolean;
  exchange_step: step_t;
  sent: count_t;
  received: count_t;
  link_turn_receive: boolean;
  receive_fifo: fifo_t;
  transmit_fifo: fifo_t;
  upstream_block: step_t;
  upstream_word: count_t;
  downstream_block: step_t;
  downstream_word: count_t;

-- HELPERS

function set_of(s: step_t; k: key_t): set_t;
begin
  return (s * KEYS + k) % 2;
end;

function arrival_for(s: step_t): step_t;
begin
  if s < 2 then
    return 0;
  endif;
  return s - 1;
end;

-- Words of buffer b that compute may read: all of them unless the buffer is
-- being refilled.
function readable(b: buffer_t): count_t;
begin
  if exchanging & (exchange_step - 1) % 2 = b then
    return received;
  endif;
  return BLOCK_WORDS;
end;

function fresh(a: step_t; w: word_t): data_t;
var d: data_t;
begin
  undefine d;
  d.arrival := a;
  d.index := w;
  return d;
end;

-- START

ruleset s: steps_t do
  startstate
  begin
    undefine operand;
    steps := s;
    running := true;
    for b: buffer_t do
      for w: word_t do
        memory[b][w] := fresh(0, w);
      endfor;
    endfor;
    for t: set_t do
      operand[t].mode := FREE;
    endfor;
    issue_step := 0;
    issue_key := 0;
    issue_row := 0;
    fetch_step := 0;
    fetch_key := 0;
    fetch_field := 0;
    handover := false;
    undefine handover_step;
    exchanging := false;
    exchange_step := 1;
    undefine sent;
    undefine received;
    link_turn_receive := false;
    receive_fifo.full := false;
    undefine receive_fifo.word;
    transmit_fifo.full := false;
    undefine transmit_fifo.word;
    upstream_block := 1;
    upstream_word := 0;
    downstream_block := 1;
    downstream_word := 0;
  end;
endruleset;

-- CLOCK

-- One core cycle. The upstream may offer a word and the downstream may take
-- one.
ruleset offer: boolean; take: boolean do
  rule "cycle"
    running
  ==>
  var
    port_busy: boolean;
    b: buffer_t;
    w: word_t;
    t: set_t;
    last_key: boolean;
    start_exchange: boolean;
    was_ready: array[set_t] of boolean;
  begin
    port_busy := false;
    for u: set_t do
      was_ready[u] := operand[u].mode = READY;
    endfor;
    start_exchange := handover & !exchanging;

    -- WRITE-BACK, which the tile's fixed timing puts ahead of the fetch
    for u: set_t do
      if !port_busy & operand[u].mode = WRITE_BACK then
        b := operand[u].step % 2;
        w := operand[u].key * KEY_WORDS + 1;
        assert memory[b][w].arrival = operand[u].accumulator.arrival
               & isundefined(memory[b][w].written)
          "refill overwrote a word under compute";
        memory[b][w].written := operand[u].step;
        port_busy := true;
        last_key := operand[u].key = KEYS - 1;
        if last_key & operand[u].step + 1 < steps then
          handover := true;
          handover_step := operand[u].step;
        endif;
        undefine operand[u];
        operand[u].mode := FREE;
      endif;
    endfor;

    -- OPERAND FETCH, for every key gated by the received-word count
    if !port_busy & fetch_step < steps then
      t := set_of(fetch_step, fetch_key);
      b := fetch_step % 2;
      w := fetch_key * KEY_WORDS + fetch_field;
      if (operand[t].mode = FREE | operand[t].mode = LOADING) & readable(b) > w then
        assert memory[b][w].arrival = arrival_for(fetch_step) & isundefined(memory[b][w].written)
          "fetch read an old word";
        if operand[t].mode = FREE then
          operand[t].mode := LOADING;
          operand[t].step := fetch_step;
          operand[t].key := fetch_key;
        endif;
        if fetch_field = 1 then
          operand[t].accumulator := memory[b][w];
        endif;
        port_busy := true;
        if fetch_field + 1 = KEY_WORDS then
          operand[t].mode := READY;
          fetch_field := 0;
          if fetch_key = KEYS - 1 then
            fetch_key := 0;
            fetch_step := fetch_step + 1;
          else
            fetch_key := fetch_key + 1;
          endif;
        else
          fetch_field := fetch_field + 1;
        endif;
      endif;
    endif;

    -- SEND READ AND RECEIVE WRITE, alternating, when compute leaves the port
    if !port_busy & exchanging then
      b := (exchange_step - 1) % 2;
      if receive_fifo.full & received < sent
         & (link_turn_receive | sent = BLOCK_WORDS | transmit_fifo.full) then
        memory[b][received] := receive_fifo.word;
        receive_fifo.full := false;
        undefine receive_fifo.word;
        received := received + 1;
        link_turn_receive := false;
      elsif sent < BLOCK_WORDS & !transmit_fifo.full then
        transmit_fifo.full := true;
        transmit_fifo.word := memory[b][sent];
        sent := sent + 1;
        link_turn_receive := true;
      endif;
    endif;

    -- PAIR ISSUE AND DRAIN
    for u: set_t do
      if operand[u].mode = DRAINING then
        if operand[u].drain = 0 then
          operand[u].mode := WRITE_BACK;
          undefine operand[u].drain;
        else
          operand[u].drain := operand[u].drain - 1;
        endif;
      endif;
    endfor;
    if issue_step < steps then
      t := set_of(issue_step, issue_key);
      if was_ready[t] then
        assert operand[t].step = issue_step & operand[t].key = issue_key "operand set out of order";
        issue_row := issue_row + 1;
        if issue_row = ROWS then
          operand[t].mode := DRAINING;
          operand[t].drain := DRAIN;
          issue_row := 0;
          if issue_key = KEYS - 1 then
            issue_key := 0;
            issue_step := issue_step + 1;
          else
            issue_key := issue_key + 1;
          endif;
        endif;
      endif;
    endif;

    -- EXCHANGE CONTROL
    if exchanging & sent = BLOCK_WORDS & received = BLOCK_WORDS then
      exchanging := false;
      exchange_step := exchange_step + 1;
      undefine sent;
      undefine received;
      link_turn_receive := false;
    endif;
    if start_exchange then
      assert exchange_step = handover_step + 1 "buffer handed over out of order";
      exchanging := true;
      sent := 0;
      received := 0;
      handover := false;
      undefine handover_step;
    endif;

    -- LINK
    if offer & !receive_fifo.full & upstream_block < steps then
      receive_fifo.full := true;
      receive_fifo.word := fresh(upstream_block, upstream_word);
      if upstream_word + 1 = BLOCK_WORDS then
        upstream_word := 0;
        upstream_block := upstream_block + 1;
      else
        upstream_word := upstream_word + 1;
      endif;
    endif;
    if take & transmit_fifo.full then
      assert transmit_fifo.word.arrival = arrival_for(downstream_block - 1)
             & transmit_fifo.word.index = downstream_word
        "sent a word of the wrong block";
      if downstream_word % KEY_WORDS = 1 then
        assert transmit_fifo.word.written = downstream_block - 1
          "sent a dK or dV word before its write-back";
      endif;
      transmit_fifo.full := false;
      undefine transmit_fifo.word;
      if downstream_word + 1 = BLOCK_WORDS then
        downstream_word := 0;
        downstream_block := downstream_block + 1;
      else
        downstream_word := downstream_word + 1;
      endif;
    endif;

    -- IDLE after the compute drain and the last exchange
    if issue_step = steps & operand[0].mode = FREE & operand[1].mode = FREE
       & !handover & !exchanging & exchange_step = steps & !transmit_fifo.full then
      running := false;
    endif;
  end;
endruleset;

rule "idle"
  !running
==>
begin
end;

-- PROPERTIES

-- A read in the first idle cycle sees the final contents.
invariant "final contents at idle"
  !running ->
  forall w: word_t do
    memory[(steps - 1) % 2][w].arrival = arrival_for(steps - 1)
    & (w % KEY_WORDS = 1 -> memory[(steps - 1) % 2][w].written = steps - 1)
    & (steps >= 2 -> (memory[steps % 2][w].arrival = steps - 1
                      & isundefined(memory[steps % 2][w].written)))
  endforall;

invariant "every block sent and received at idle"
  !running -> (downstream_block = steps & upstream_block = steps & !receive_fifo.full);

liveness "run ends" !running;

-- COVERAGE

cover "fetch of a later key waits on the refill"
  running & fetch_key > 0 & fetch_step >= 2 & fetch_step < steps
  & readable(fetch_step % 2) <= fetch_key * KEY_WORDS + fetch_field;

cover "link pause in the middle of a block"
  running & exchanging & received > 0 & received < BLOCK_WORDS & !receive_fifo.full
  & fetch_step < steps & readable(fetch_step % 2) <= fetch_key * KEY_WORDS + fetch_field;

cover "late upstream block in the last step"
  running & issue_step = steps - 1 & steps >= 2 & exchanging & received = 0;
