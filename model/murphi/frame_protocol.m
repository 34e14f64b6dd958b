-- Frame, sweep, readout and stop protocol

const
  PARTS: 2;
  FRAMES: 3;
  HEADER_DEPTH: 2;
  RESET_BUDGET: 1;
  IDLE_NEEDS_ACK_LOW: true;
  DONE_RESET_BOTH_SIDES: true;
  ABORT_ASYNC: true;
  END_WAITS_FOR_RETURN: true;

type
  part_t: 0..PARTS-1;
  frame_t: 0..FRAMES-1;
  seq_t: enum { IDLE, OPEN, ENDING };
  phase_t: enum { CLEARING, CLOSED, RUN, DRAIN, SWEEP };
  cmd_t: enum { NO_COMMAND, START_FRAME, END_FRAME };
  ro_t: enum { RIDLE, PAYLOAD };

var
  -- sequencer
  seq: seq_t;
  kept: boolean;
  write_frame: boolean;
  buffer_full: boolean;
  frame_no: frame_t;

  -- command handshakes and queued commands
  req: array [part_t] of boolean;
  cmd: array [part_t] of cmd_t;
  ack: array [part_t] of boolean;
  queued: array [part_t] of cmd_t;
  ended: array [part_t] of boolean;
  cfg_req: array [part_t] of boolean;
  cfg_ack: array [part_t] of boolean;

  -- partitions
  phase: array [part_t] of phase_t;
  entries: array [part_t] of boolean;
  stop: array [part_t] of boolean;
  clk_on: array [part_t] of boolean;

  -- depth buffer and header FIFO
  quarter: array [part_t] of frame_t;
  header: array [0..HEADER_DEPTH-1] of frame_t;
  header_count: 0..HEADER_DEPTH;

  -- readout and its done toggle
  ro: ro_t;
  ro_frame: frame_t;
  ro_next: part_t;
  abort_pending: boolean;
  ro_toggle: boolean;
  core_sync: boolean;
  core_seen: boolean;

  -- bookkeeping
  unread: boolean;
  unread_frame: frame_t;
  resets_left: 0..RESET_BUDGET;
  config_on: boolean;

function Idle(p: part_t): boolean;
begin
  return (phase[p] = CLOSED | (phase[p] = RUN & !entries[p]))
         & !req[p] & !cfg_req[p]
         & (!IDLE_NEEDS_ACK_LOW | (!ack[p] & !cfg_ack[p]));
end;

function Work(p: part_t): boolean;
begin
  return req[p] | cfg_req[p]
         | (entries[p] & (phase[p] = RUN | phase[p] = DRAIN))
         | !Idle(p);
end;

-- queue a command behind the one in flight
procedure Send(p: part_t; c: cmd_t);
begin
  if cmd[p] = NO_COMMAND & !ack[p] & queued[p] = NO_COMMAND then
    cmd[p] := c;
    req[p] := true;
  else
    assert queued[p] = NO_COMMAND "second command queued to a partition";
    queued[p] := c;
  end;
end;

procedure ResetCore();
begin
  seq := IDLE;
  kept := false;
  undefine write_frame;
  buffer_full := false;
  frame_no := 0;
  for p: part_t do
    req[p] := false;
    cmd[p] := NO_COMMAND;
    ack[p] := false;
    queued[p] := NO_COMMAND;
    ended[p] := false;
    cfg_req[p] := false;
    cfg_ack[p] := false;
    phase[p] := CLEARING;
    entries[p] := false;
    stop[p] := false;
    clk_on[p] := true;
  end;

  -- flush the header FIFO on both sides
  undefine header;
  header_count := 0;

  if ABORT_ASYNC then
    ro := RIDLE;
    undefine ro_frame;
    undefine ro_next;
  elsif ro != RIDLE then
    abort_pending := true;
  end;

  core_sync := false;
  core_seen := false;
  if DONE_RESET_BOTH_SIDES then
    ro_toggle := false;
  end;
  unread := false;
  undefine unread_frame;
end;

procedure ResetReadout();
begin
  ro := RIDLE;
  undefine ro_frame;
  undefine ro_next;
  abort_pending := false;
  undefine header;
  header_count := 0;
  buffer_full := false;
  ro_toggle := false;
  if DONE_RESET_BOTH_SIDES then
    core_sync := false;
    core_seen := false;
  end;
  unread := false;
  undefine unread_frame;
end;

startstate "resets and configuration writes"
begin
  undefine quarter;
  undefine header;
  undefine ro_frame;
  undefine ro_next;
  abort_pending := false;
  ResetReadout();
  ResetCore();
  resets_left := RESET_BUDGET;
  config_on := true;
end;

startstate "no resets and no configuration writes"
begin
  undefine quarter;
  undefine header;
  undefine ro_frame;
  undefine ro_next;
  abort_pending := false;
  ResetReadout();
  ResetCore();
  resets_left := 0;
  config_on := false;
end;

-- frame edges at the sequencer

rule "frame_start"
  true
==>
begin
  if seq = IDLE then
    for p: part_t do
      Send(p, START_FRAME);
    end;
    seq := OPEN;
  elsif seq = ENDING then
    kept := true;
  end;
end;

rule "frame_end"
  true
==>
begin
  if seq = OPEN then
    write_frame := !buffer_full;
    for p: part_t do
      Send(p, END_FRAME);
    end;
    seq := ENDING;
  end;
end;

-- sequencer side of the handshakes

ruleset p: part_t do
  rule "sequencer drops request"
    req[p] & ack[p]
  ==>
  begin
    req[p] := false;
  end;

  rule "sequencer sends queued command"
    !req[p] & !ack[p] & queued[p] != NO_COMMAND
  ==>
  begin
    cmd[p] := queued[p];
    queued[p] := NO_COMMAND;
    req[p] := true;
  end;
end;

-- wait for every end handshake to return, so that at most one command queues
rule "frame end completes"
  seq = ENDING
  & forall p: part_t do
      ended[p] | (!END_WAITS_FOR_RETURN & cmd[p] = END_FRAME & ack[p])
    end
==>
begin
  for p: part_t do
    ended[p] := false;
  end;
  if write_frame then
    assert !buffer_full "buffer full at the end of a written frame";
    assert header_count < HEADER_DEPTH "header FIFO overflow";
    buffer_full := true;
    header[header_count] := frame_no;
    header_count := header_count + 1;
    unread := true;
    unread_frame := frame_no;
  end;
  undefine write_frame;
  frame_no := (frame_no + 1) % FRAMES;
  if kept then
    kept := false;
    for p: part_t do
      Send(p, START_FRAME);
    end;
    seq := OPEN;
  else
    seq := IDLE;
  end;
end;

-- partitions, each on its own gated clock

ruleset p: part_t do
  rule "clock enable"
    clk_on[p] != (!stop[p] | Work(p))
  ==>
  begin
    clk_on[p] := !stop[p] | Work(p);
  end;

  rule "software sets stop"
    !stop[p]
  ==>
  begin
    stop[p] := true;
  end;

  rule "timestamp arrives"
    phase[p] = RUN & !entries[p]
  ==>
  begin
    entries[p] := true;
  end;

  rule "partition finishes clearing"
    clk_on[p] & phase[p] = CLEARING
  ==>
  begin
    phase[p] := CLOSED;
  end;

  rule "partition takes a command"
    clk_on[p] & req[p] & !ack[p] & phase[p] != CLEARING
    & !(cmd[p] = END_FRAME & (phase[p] = DRAIN | phase[p] = SWEEP))
  ==>
  begin
    if cmd[p] = START_FRAME then
      assert phase[p] = CLOSED "start command not expected";
      entries[p] := false;
      phase[p] := RUN;
      ack[p] := true;
    else
      assert cmd[p] = END_FRAME & phase[p] = RUN "end command not expected";
      phase[p] := DRAIN;
    end;
  end;

  rule "partition pops"
    clk_on[p] & entries[p] & (phase[p] = RUN | phase[p] = DRAIN)
  ==>
  begin
    entries[p] := false;
  end;

  rule "partition drained"
    clk_on[p] & phase[p] = DRAIN & !entries[p]
  ==>
  begin
    phase[p] := SWEEP;
  end;

  -- the depth writer keeps or drops the results as the sequencer decided
  rule "partition sweeps"
    clk_on[p] & phase[p] = SWEEP
  ==>
  begin
    assert seq = ENDING "sweep results outside a frame end";
    if write_frame then
      assert !unread "buffer overwritten while unread";
      assert ro = RIDLE "buffer written during a readout";
      quarter[p] := frame_no;
    end;
    phase[p] := CLOSED;
    ack[p] := true;
  end;

  rule "partition drops acknowledge"
    clk_on[p] & !req[p] & ack[p]
  ==>
  begin
    if cmd[p] = END_FRAME then
      ended[p] := true;
    end;
    ack[p] := false;
    cmd[p] := NO_COMMAND;
  end;

  -- configuration goes to partition 0 alone, the other one being symmetric
  rule "configuration request"
    config_on & p = 0 & !cfg_req[p] & !cfg_ack[p]
  ==>
  begin
    cfg_req[p] := true;
  end;

  rule "partition acknowledges configuration"
    clk_on[p] & cfg_req[p] & !cfg_ack[p] & phase[p] != CLEARING
  ==>
  begin
    cfg_ack[p] := true;
  end;

  rule "configuration request drops"
    cfg_req[p] & cfg_ack[p]
  ==>
  begin
    cfg_req[p] := false;
  end;

  rule "partition drops configuration acknowledge"
    clk_on[p] & !cfg_req[p] & cfg_ack[p]
  ==>
  begin
    cfg_ack[p] := false;
  end;
end;

-- readout on clk_ro

rule "readout takes a header"
  ro = RIDLE & header_count > 0
==>
begin
  ro_frame := header[0];
  for i: 0..HEADER_DEPTH-2 do
    if i + 1 < header_count then
      header[i] := header[i+1];
    else
      undefine header[i];
    end;
  end;
  undefine header[HEADER_DEPTH-1];
  header_count := header_count - 1;
  ro_next := 0;
  ro := PAYLOAD;
end;

rule "readout sends a quarter"
  ro = PAYLOAD & !abort_pending
==>
begin
  assert quarter[ro_next] = ro_frame "payload of another frame";
  if ro_next = PARTS-1 then
    assert unread & unread_frame = ro_frame "readout of a frame that is not unread";
    unread := false;
    undefine unread_frame;
    ro_toggle := !ro_toggle;
    ro := RIDLE;
    undefine ro_frame;
    undefine ro_next;
  else
    ro_next := ro_next + 1;
  end;
end;

rule "readout takes the abort"
  abort_pending
==>
begin
  abort_pending := false;
  ro := RIDLE;
  undefine ro_frame;
  undefine ro_next;
end;

-- done toggle into clk_core

rule "done toggle synchronized"
  core_sync != ro_toggle
==>
begin
  core_sync := ro_toggle;
end;

rule "sequencer sees done"
  core_seen != core_sync
==>
begin
  core_seen := core_sync;
  assert buffer_full "done toggle with no frame in the buffer";
  buffer_full := false;
end;

-- resets of one domain

rule "rst_core_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetCore();
end;

rule "rst_tdc_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for p: part_t do
    entries[p] := false;
  end;
end;

rule "rst_ro_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetReadout();
end;

invariant "unread frame keeps the buffer full"
  unread -> buffer_full;

invariant "stopped partition holds no handshake open"
  forall p: part_t do
    (!clk_on[p] & !(!stop[p] | Work(p))) -> (req[p] = ack[p] & cfg_req[p] = cfg_ack[p] & !ack[p])
  end;

liveness "frame end completes"
  seq != ENDING;

liveness "frame commands complete"
  forall p: part_t do !req[p] & !ack[p] & queued[p] = NO_COMMAND end;

liveness "configuration completes"
  forall p: part_t do !cfg_req[p] & !cfg_ack[p] end;
