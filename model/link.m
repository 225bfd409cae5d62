-- Message model of the forward and return links between the host and the FPGA.

-- SIZES
const
  WINDOW: 3;          -- credit window, in segments
  SHORTEST: 2;        -- frame lengths, in segments
  LONGEST: 2;
  MODULUS: 8;         -- credit counters wrap here
  FORWARD_DEPTH: 2;   -- words in flight to the FPGA
  RETURN_DEPTH: 1;    -- words in flight to the host
  CAPACITY: 2;        -- the larger of the two
  FRAME_IDS: 2;
  TAGS: 2;
  FAULT_LIMIT: 0;     -- faults in a run, 0 for any number

type
  port_t: scalarset(2);
  count_t: 0..MODULUS-1;
  length_t: SHORTEST..LONGEST;
  index_t: 0..LONGEST-1;
  id_t: 0..FRAME_IDS-1;
  tag_t: 0..TAGS-1;
  held_t: 0..WINDOW;

  -- ZERO stands for the run of all-zero words that the host sends after a
  -- stop of its clock. One of them always falls where a header is due.
  kind_t: enum { SEG, CTRL, IDLE, TRAIN, STATUS, RESP, ZERO };

  -- Fields a kind does not use stay undefined.
  word_t: record
    kind: kind_t;
    port: port_t;
    first: boolean;
    last: boolean;
    id: id_t;           -- frame number, for the data check
    index: index_t;     -- segment number in the frame
    length: length_t;   -- declared frame length, first segment
    bad: boolean;       -- payload CRC fails
    locked: boolean;    -- sender's own receiver locked
    credit_limit: count_t;
    accepted: count_t;
    tag: tag_t;
  end;

  link_t: record
    count: 0..CAPACITY;
    words: array[0..CAPACITY-1] of word_t;
  end;

  open_t: enum { NONE, OPEN, DROP };
  resync_t: enum { RUNNING, WANT_MARKER, MARKED, READY };

-- HOST
var
  host_rx: boolean;                          -- return receiver locked
  host_view: boolean;                        -- FPGA forward receiver seen locked
  host_resync: resync_t;
  host_synced: array[port_t] of boolean;
  host_sent: array[port_t] of count_t;
  host_limit: array[port_t] of count_t;
  host_frame: array[port_t] of record
    active: boolean;
    id: id_t;
    length: length_t;
    next: index_t;
  end;
  host_next_id: array[port_t] of id_t;
  host_busy: boolean;                        -- register request outstanding
  host_tag: tag_t;

-- LINKS
var
  forward_link: link_t;
  return_link: link_t;

-- FPGA
var
  fpga_rx: boolean;                          -- forward receiver locked
  fpga_host_lock: boolean;                   -- host return receiver reported locked
  fpga_fallback: boolean;                    -- fallback timer expired
  fpga_accepted: array[port_t] of count_t;
  fpga_held: array[port_t] of held_t;        -- declared bytes not yet released
  fpga_open: array[port_t] of record
    state: open_t;
    id: id_t;
    length: length_t;
    next: index_t;
  end;
  fpga_queue: array[port_t] of record
    count: 0..2;
    lengths: array[0..1] of length_t;
  end;
  fpga_saved: record                         -- last executed request
    valid: boolean;
    tag: tag_t;
  end;
  fpga_response: record
    valid: boolean;
    tag: tag_t;
  end;

-- RUN
var
  return_lost: boolean;                      -- return link lost or its sender reset
  faults_left: 0..FAULT_LIMIT;

-- CHECKS ONLY
var
  applied: 0..2;                             -- executions of the host's request

-- HELPERS
function fault_allowed(): boolean;
begin
  return FAULT_LIMIT = 0 | faults_left > 0;
end;

procedure count_fault();
begin
  if FAULT_LIMIT > 0 then
    faults_left := faults_left - 1;
  end;
end;

-- Counter distance as the RTL compares it. Distances above the window are
-- read as negative.
function difference(a: count_t; b: count_t): WINDOW+1-MODULUS..WINDOW;
var d: 0..MODULUS-1;
begin
  d := (a - b + MODULUS) % MODULUS;
  if d > WINDOW then
    return d - MODULUS;
  end;
  return d;
end;

function add(a: count_t; b: 0..WINDOW): count_t;
begin
  return (a + b) % MODULUS;
end;

function forward_room(): boolean;
begin
  return forward_link.count < FORWARD_DEPTH;
end;

function return_room(): boolean;
begin
  return return_link.count < RETURN_DEPTH;
end;

-- A repeated training or idle word carries nothing new, so it is sent only
-- when the last word in flight differs. This keeps the links finite.
function news(l: link_t; kind: kind_t; locked: boolean): boolean;
begin
  if l.count = 0 then
    return true;
  end;
  return l.words[l.count-1].kind != kind | l.words[l.count-1].locked != locked;
end;

procedure push(var l: link_t; w: word_t);
begin
  assert l.count < CAPACITY "push on a full link";
  l.words[l.count] := w;
  l.count := l.count + 1;
end;

procedure pop(var l: link_t);
begin
  for i := 0 to CAPACITY-2 do
    l.words[i] := l.words[i+1];
  end;
  undefine l.words[CAPACITY-1];
  l.count := l.count - 1;
end;

procedure flush(var l: link_t);
begin
  undefine l.words;
  l.count := 0;
end;

-- Every credit counter of a port is kept relative to its released count,
-- which is therefore always zero. Only distances are ever compared, so this
-- removes states that differ by an offset alone.
procedure release(p: port_t; length: length_t);
begin
  fpga_held[p] := fpga_held[p] - length;
  fpga_accepted[p] := (fpga_accepted[p] + MODULUS - length) % MODULUS;
  host_sent[p] := (host_sent[p] + MODULUS - length) % MODULUS;
  host_limit[p] := (host_limit[p] + MODULUS - length) % MODULUS;
  for i := 0 to CAPACITY-1 do
    if i < return_link.count then
      if return_link.words[i].kind = STATUS & return_link.words[i].port = p then
        return_link.words[i].accepted :=
          (return_link.words[i].accepted + MODULUS - length) % MODULUS;
        return_link.words[i].credit_limit :=
          (return_link.words[i].credit_limit + MODULUS - length) % MODULUS;
      end;
    end;
  end;
end;

procedure forget_frame(p: port_t);
begin
  host_frame[p].active := false;
  undefine host_frame[p].id;
  undefine host_frame[p].length;
  undefine host_frame[p].next;
end;

procedure close_open(p: port_t);
begin
  fpga_open[p].state := NONE;
  undefine fpga_open[p].id;
  undefine fpga_open[p].length;
  undefine fpga_open[p].next;
end;

-- Loss of the forward link, or a core reset, discards every partial frame
-- and every word in flight to the FPGA. The host-lock flop is kept.
procedure forward_down();
begin
  fpga_rx := false;
  fpga_fallback := false;
  flush(forward_link);
  for p: port_t do
    if fpga_open[p].state = OPEN then
      release(p, fpga_open[p].length);
    end;
    close_open(p);
  end;
end;

-- The host pauses every port and forgets partial frames. A port restarts
-- on its first STATUS word after the response to a request sent after the
-- pause, because only then has every earlier segment been counted or lost.
procedure host_pause();
begin
  host_view := false;
  host_resync := WANT_MARKER;
  for p: port_t do
    host_synced[p] := false;
    forget_frame(p);
  end;
end;

-- A forward loss alone never trains the return link. With both links lost
-- only the fallback time-out lets the host read that the forward link fell.
function fpga_training(): boolean;
begin
  return !fpga_host_lock | fpga_fallback;
end;

-- FPGA RECEIVE
procedure fpga_segment(w: word_t);
var p: port_t;
begin
  p := w.port;
  if w.first then
    assert fpga_open[p].state = NONE "first segment while a frame is open";
    assert fpga_held[p] + w.length <= WINDOW "host overran the credit window";
    fpga_accepted[p] := add(fpga_accepted[p], w.length);
    fpga_held[p] := fpga_held[p] + w.length;
    if w.bad then
      release(p, w.length);
      fpga_open[p].state := DROP;
    else
      fpga_open[p].state := OPEN;
      fpga_open[p].id := w.id;
      fpga_open[p].length := w.length;
      fpga_open[p].next := 1;
    end;
    return;
  end;

  switch fpga_open[p].state
  case NONE:
    error "segment without a first segment";
  case DROP:
    if w.last then
      close_open(p);
    end;
  case OPEN:
    assert w.id = fpga_open[p].id "segment of another frame";
    assert w.index = fpga_open[p].next "segment out of order";
    if w.bad then
      release(p, fpga_open[p].length);
      if w.last then
        close_open(p);
      else
        fpga_open[p].state := DROP;
        undefine fpga_open[p].id;
        undefine fpga_open[p].length;
        undefine fpga_open[p].next;
      end;
    elsif w.last then
      assert w.index + 1 = fpga_open[p].length "frame ends short";
      assert fpga_queue[p].count < 2 "descriptor queue full";
      fpga_queue[p].lengths[fpga_queue[p].count] := fpga_open[p].length;
      fpga_queue[p].count := fpga_queue[p].count + 1;
      close_open(p);
    else
      assert w.index + 1 < fpga_open[p].length "frame runs long";
      fpga_open[p].next := fpga_open[p].next + 1;
    end;
  endswitch;
end;

-- The RTL never holds the forward link. A request that finds the response
-- still waiting is dropped, and the host repeats it.
procedure fpga_control(w: word_t);
begin
  if fpga_response.valid then
    return;
  end;
  fpga_response.valid := true;
  fpga_response.tag := w.tag;
  if fpga_saved.valid & fpga_saved.tag = w.tag then
    return;
  end;
  assert host_busy & w.tag = host_tag "stale request executed";
  assert applied = 0 "request executed twice";
  applied := applied + 1;
  fpga_saved.valid := true;
  fpga_saved.tag := w.tag;
end;

rule "fpga receive"
  fpga_rx & forward_link.count > 0
==>
var w: word_t;
begin
  w := forward_link.words[0];
  pop(forward_link);
  switch w.kind
  case SEG:
    fpga_segment(w);
  case CTRL:
    fpga_control(w);
  case IDLE, TRAIN:
    fpga_host_lock := w.locked;
  case ZERO:
    forward_down();
  else
    error "unexpected word on the forward link";
  endswitch;
end;

-- An unlocked receiver drops every word until it locks on training. The
-- IDLE words of the block it locks on are not decoded, so the host-lock
-- flop waits for the next block or IDLE word.
rule "fpga receive unlocked"
  !fpga_rx & forward_link.count > 0
==>
var w: word_t;
begin
  w := forward_link.words[0];
  pop(forward_link);
  if w.kind = TRAIN then
    fpga_rx := true;
    fpga_fallback := false;
  end;
end;

-- Free choice for the fallback timer. The timer runs only while the forward
-- receiver is unlocked, and it is allowed to expire only in runs with a
-- return link loss, so that a single forward loss must recover without it.
rule "fallback time-out"
  !fpga_rx & !fpga_fallback & return_lost
==>
begin
  fpga_fallback := true;
end;

-- FPGA SEND
rule "fpga train"
  fpga_training() & return_room() & news(return_link, TRAIN, fpga_rx)
==>
var w: word_t;
begin
  assert return_lost "return link trains after a forward loss alone";
  undefine w;
  w.kind := TRAIN;
  w.locked := fpga_rx;
  push(return_link, w);
end;

ruleset p: port_t do
  rule "fpga status"
    !fpga_training() & return_room()
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := STATUS;
    w.port := p;
    w.locked := fpga_rx;
    w.credit_limit := WINDOW;
    w.accepted := fpga_accepted[p];
    push(return_link, w);
  end;
end;

rule "fpga respond"
  fpga_response.valid & !fpga_training() & return_room()
==>
var w: word_t;
begin
  undefine w;
  w.kind := RESP;
  w.tag := fpga_response.tag;
  push(return_link, w);
  fpga_response.valid := false;
  undefine fpga_response.tag;
end;

ruleset p: port_t do
  rule "fpga read out"
    fpga_queue[p].count > 0
  ==>
  begin
    release(p, fpga_queue[p].lengths[0]);
    if fpga_queue[p].count = 2 then
      fpga_queue[p].lengths[0] := fpga_queue[p].lengths[1];
    else
      undefine fpga_queue[p].lengths[0];
    end;
    undefine fpga_queue[p].lengths[1];
    fpga_queue[p].count := fpga_queue[p].count - 1;
  end;
end;

-- The buffer and credit counters clear, register state stays, and the
-- forward receiver drops lock so that no word sent before the reset lands
-- in the new buffer.
rule "core reset"
  fault_allowed()
==>
begin
  count_fault();
  forward_down();
  for p: port_t do
    fpga_accepted[p] := 0;
    fpga_held[p] := 0;
    fpga_queue[p].count := 0;
    undefine fpga_queue[p].lengths;
  end;
end;

-- HOST RECEIVE
procedure host_status(w: word_t);
var p: port_t;
begin
  p := w.port;
  cover "STATUS word first to report a forward loss" !w.locked & host_view;
  if !w.locked then
    host_pause();
    return;
  end;
  host_view := true;
  if !host_synced[p] then
    if host_resync != READY then
      return;
    end;
    host_synced[p] := true;
    if forall q: port_t do host_synced[q] end then
      host_resync := RUNNING;
    end;
    host_sent[p] := w.accepted;
    host_limit[p] := w.credit_limit;
    return;
  end;
  assert difference(host_sent[p], w.accepted) >= 0 "FPGA accepted more than was sent";
  assert difference(w.credit_limit, host_limit[p]) >= 0 "credit limit moved back";
  host_limit[p] := w.credit_limit;
end;

procedure host_response(w: word_t);
begin
  -- A repeated request draws a second response, which is dropped.
  if !host_busy | w.tag != host_tag then
    return;
  end;
  assert applied = 1 "write not applied exactly once";
  host_busy := false;
  if host_resync = MARKED then
    host_resync := READY;
  end;
end;

rule "host receive"
  host_rx & return_link.count > 0
==>
var w: word_t;
begin
  w := return_link.words[0];
  pop(return_link);
  switch w.kind
  case STATUS:
    host_status(w);
  case RESP:
    host_response(w);
  case TRAIN:
    if !w.locked then
      host_pause();
    else
      host_view := true;
    end;
  else
    error "unexpected word on the return link";
  endswitch;
end;

rule "host receive unlocked"
  !host_rx & return_link.count > 0
==>
var w: word_t;
begin
  w := return_link.words[0];
  pop(return_link);
  if w.kind = TRAIN then
    host_rx := true;
    if !w.locked then
      host_pause();
    else
      host_view := true;
    end;
  end;
end;

-- HOST SEND
-- The host trains the forward link only after it has seen the FPGA report
-- the link down. Training it on the loss of its own receiver would let the
-- FPGA relock without the host pausing.
rule "host train"
  !host_view & forward_room() & news(forward_link, TRAIN, host_rx)
==>
var w: word_t;
begin
  undefine w;
  w.kind := TRAIN;
  w.locked := host_rx;
  push(forward_link, w);
end;

-- Idle words are sent only when the FPGA holds a wrong view of the host
-- receiver. Any other idle word carries nothing new.
rule "host idle"
  host_view & forward_room() & news(forward_link, IDLE, host_rx) &
  fpga_host_lock != host_rx
==>
var w: word_t;
begin
  undefine w;
  w.kind := IDLE;
  w.locked := host_rx;
  push(forward_link, w);
end;

ruleset p: port_t; length: length_t do
  rule "host start frame"
    host_view & host_synced[p] & !host_frame[p].active & forward_room() &
    difference(host_limit[p], host_sent[p]) >= length
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := SEG;
    w.port := p;
    w.first := true;
    w.last := false;
    w.id := host_next_id[p];
    w.index := 0;
    w.length := length;
    w.bad := false;
    push(forward_link, w);
    host_sent[p] := add(host_sent[p], length);
    host_frame[p].active := true;
    host_frame[p].id := host_next_id[p];
    host_frame[p].length := length;
    host_frame[p].next := 1;
    host_next_id[p] := (host_next_id[p] + 1) % FRAME_IDS;
  end;
end;

ruleset p: port_t do
  rule "host next segment"
    host_view & host_frame[p].active & forward_room()
  ==>
  var w: word_t;
  begin
    undefine w;
    w.kind := SEG;
    w.port := p;
    w.first := false;
    w.last := host_frame[p].next + 1 = host_frame[p].length;
    w.id := host_frame[p].id;
    w.index := host_frame[p].next;
    w.bad := false;
    push(forward_link, w);
    if w.last then
      forget_frame(p);
    else
      host_frame[p].next := host_frame[p].next + 1;
    end;
  end;
end;

rule "host new request"
  !host_busy
==>
begin
  host_busy := true;
  host_tag := (host_tag + 1) % TAGS;
  applied := 0;
  if host_resync = WANT_MARKER then
    host_resync := MARKED;
  end;
end;

-- Sent first and then again on every time-out or retrain. The time-out is
-- far longer than a word's flight, so no copy is still on the forward link.
rule "host send request"
  host_busy & host_view & forward_room() &
  !exists i: 0..CAPACITY-1 do
    i < forward_link.count & forward_link.words[i].kind = CTRL
  end
==>
var w: word_t;
begin
  undefine w;
  w.kind := CTRL;
  w.tag := host_tag;
  push(forward_link, w);
end;

-- FAULTS
rule "forward link lost"
  fault_allowed() & fpga_rx
==>
begin
  count_fault();
  forward_down();
end;

-- A stop of the host's forward clock of any length. Words already on the
-- link arrive, and a stop that garbles them is a forward link loss too.
-- The host pauses and, when the clock runs again, sends the zero words
-- before any other word, so that a receiver that saw nothing of a short
-- stop still drops its lock. Both are one step here. The host can only
-- read while its clock is stopped, and every word it sends later follows
-- the zero words, so its reads may as well come after the step.
rule "host clock stop"
  fault_allowed() & forward_room()
==>
var w: word_t;
begin
  count_fault();
  host_pause();
  undefine w;
  w.kind := ZERO;
  push(forward_link, w);
end;

rule "return link lost"
  fault_allowed() & host_rx
==>
begin
  count_fault();
  host_rx := false;
  flush(return_link);
  return_lost := true;
end;

-- The return buffer, the response FIFO and the host-lock flop clear, and
-- the host's receiver loses lock.
rule "link transmitter reset"
  fault_allowed()
==>
begin
  count_fault();
  host_rx := false;
  flush(return_link);
  fpga_host_lock := false;
  fpga_response.valid := false;
  undefine fpga_response.tag;
  return_lost := true;
end;

rule "payload CRC error"
  fault_allowed() & forward_link.count > 0 & forward_link.words[0].kind = SEG &
  !forward_link.words[0].bad
==>
begin
  count_fault();
  forward_link.words[0].bad := true;
end;

-- With a fault limit the run may also end its faults early, so that
-- every state is also checked with no fault to come.
rule "faults end"
  FAULT_LIMIT > 0 & faults_left > 0
==>
begin
  faults_left := 0;
end;

-- START
startstate
begin
  host_rx := true;
  host_view := true;
  host_resync := RUNNING;
  for p: port_t do
    host_synced[p] := true;
    host_sent[p] := 0;
    host_limit[p] := WINDOW;
    forget_frame(p);
    host_next_id[p] := 0;
  end;
  host_busy := false;
  host_tag := 0;

  flush(forward_link);
  flush(return_link);

  fpga_rx := true;
  fpga_host_lock := true;
  fpga_fallback := false;
  for p: port_t do
    fpga_accepted[p] := 0;
    fpga_held[p] := 0;
    close_open(p);
    fpga_queue[p].count := 0;
    undefine fpga_queue[p].lengths;
  end;
  fpga_saved.valid := false;
  undefine fpga_saved.tag;
  fpga_response.valid := false;
  undefine fpga_response.tag;

  applied := 0;
  return_lost := false;
  faults_left := FAULT_LIMIT;
end;

-- PROPERTIES
invariant "held bytes within the window"
  forall p: port_t do fpga_held[p] <= WINDOW end;

cover "double loss that neither side has seen"
  !fpga_rx & !host_rx & fpga_host_lock & host_view;

cover "fallback timer expired" fpga_fallback;

-- From every state the links can settle with the full window back at the
-- host and no register request outstanding.
liveness "credit returns and requests complete"
  host_rx & fpga_rx & host_view & fpga_host_lock & !host_busy &
  forall p: port_t do
    host_synced[p] & !host_frame[p].active &
    difference(host_limit[p], host_sent[p]) = WINDOW
  end;
