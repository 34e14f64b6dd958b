-- EM pipeline, hazard and forwarding

const
  FIFO_DEPTH: 3;
  PIXELS: 2;
  LAST_STAGE: 14;
  HAZARD_LAST: 10;
  VERSIONS: 3;
  SWEEP_ADDRESSES: 2;
  SWEEP_CYCLES: 6;
  CLEAR_INVALIDATES: true;

type
  pixel_t: 0..PIXELS-1;
  version_t: 0..VERSIONS-1;
  stage_t: 1..LAST_STAGE;
  age_t: 0..LAST_STAGE;
  count_t: 0..FIFO_DEPTH;
  arrival_t: 0..PIXELS;
  phase_t: enum { CLEARING, CLOSED, OPEN, DRAIN, SWEEP };

  entry_t: record
    pix: pixel_t;
    tag: version_t;
  end;

  event_t: record
    valid: boolean;
    pix: pixel_t;
    tag: version_t;
    val: version_t;
    age: age_t;
  end;

var
  is_a: boolean;
  phase: phase_t;
  fifo: array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count: count_t;
  disc_left: count_t;
  frame_left: count_t;
  head_wait: 0..LAST_STAGE;
  pipe: array [stage_t] of event_t;
  wr_valid: boolean;
  wr_pix: pixel_t;
  wr_val: version_t;
  sram: array [pixel_t] of version_t;
  arrived: array [pixel_t] of version_t;
  applied: array [pixel_t] of version_t;
  sweep_cycle: 0..SWEEP_CYCLES;
  res_next: 0..2*SWEEP_ADDRESSES;
  cfg_pending: boolean;

-- empty a pipeline slot
procedure Vacate(var slot: event_t);
begin
  undefine slot;
  slot.valid := false;
end;

-- drop the FIFO head
procedure PopHead();
begin
  for i: 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

function PipeEmpty(): boolean;
begin
  return forall k: stage_t do !pipe[k].valid end;
end;

function Hazard(pix: pixel_t): boolean;
begin
  return exists k: 1..HAZARD_LAST do pipe[k].valid & pipe[k].pix = pix end;
end;

procedure Cycle(arrival: arrival_t; command: boolean; config: boolean);
var
  bank_reads: 0..2;
  bank_writes: 0..2;
  offset_accesses: 0..2;
  sweep_read: boolean;
  sweep_write: boolean;
  sweeping: boolean;
  popped: event_t;
  full: boolean;
  may_pop: boolean;
begin
  sweeping := phase = CLEARING | phase = SWEEP;
  sweep_read := sweeping & sweep_cycle < 2*SWEEP_ADDRESSES & sweep_cycle % 2 = 0;
  sweep_write := sweeping & sweep_cycle < 2*SWEEP_ADDRESSES & sweep_cycle % 2 = 1;

  -- count accesses to bank 0, the only bank that holds tracked pixels
  bank_reads := 0;
  bank_writes := 0;
  offset_accesses := 0;
  if pipe[1].valid then
    assert is_a "state read outside an A cycle";
    bank_reads := bank_reads + 1;
    offset_accesses := offset_accesses + 1;
  end;
  if pipe[LAST_STAGE].valid then
    assert !is_a "state write outside a B cycle";
    bank_writes := bank_writes + 1;
  end;
  if sweep_read then
    assert is_a "sweep read outside an A cycle";
    bank_reads := bank_reads + 1;
  end;
  if sweep_write then
    assert !is_a "sweep write outside a B cycle";
    bank_writes := bank_writes + 1;
  end;
  if cfg_pending & !is_a then
    offset_accesses := offset_accesses + 1;
  end;
  assert bank_reads + bank_writes <= 1 "two accesses to a state bank in one cycle";
  assert offset_accesses <= 1 "two accesses to the offset SRAM in one cycle";

  -- take a frame command
  if command then
    if phase = CLOSED then
      disc_left := fifo_count;
      phase := OPEN;
    elsif phase = OPEN then
      frame_left := fifo_count - disc_left;
      phase := DRAIN;
    end;
  end;

  -- serve a configuration write in a B cycle
  if cfg_pending & !is_a then
    cfg_pending := false;
  elsif !cfg_pending & config then
    cfg_pending := true;
  end;

  -- sample the state read presented in S1
  if pipe[1].valid then
    pipe[1].val := sram[pipe[1].pix];
  end;

  -- S14 write, checked against the last written value
  if pipe[LAST_STAGE].valid then
    alias e: pipe[LAST_STAGE] do
      assert e.age = LAST_STAGE "pop to write is not 14 cycles";
      assert e.tag = applied[e.pix] "events of a pixel applied out of order";
      assert e.val = (sram[e.pix] + 1) % VERSIONS "write is not the latest state plus one update";
      sram[e.pix] := e.val;
      applied[e.pix] := (applied[e.pix] + 1) % VERSIONS;
    end;
  end;

  -- S3 forward from the write register
  if pipe[3].valid then
    assert !exists k: 4..13 do pipe[k].valid & pipe[k].pix = pipe[3].pix end
      "two events of a pixel between S3 and S13";
    if wr_valid & wr_pix = pipe[3].pix then
      pipe[3].val := wr_val;
    end;
  end;

  -- S13 update and pack into the write register
  if pipe[13].valid then
    pipe[13].val := (pipe[13].val + 1) % VERSIONS;
    wr_valid := true;
    wr_pix := pipe[13].pix;
    wr_val := pipe[13].val;
  end;

  -- sweep clears address k of bank 0, which is tracked pixel k
  if sweep_write then
    sram[sweep_cycle / 2] := 0;
    if CLEAR_INVALIDATES then
      wr_valid := false;
      undefine wr_pix;
      undefine wr_val;
    end;
  end;
  if sweeping & sweep_cycle >= 2 then
    if phase = SWEEP then
      assert res_next = sweep_cycle - 2 "depth words out of order";
      res_next := res_next + 1;
    end;
  end;

  -- S0 discard, pop and frame gate
  full := fifo_count = FIFO_DEPTH;
  Vacate(popped);
  if disc_left > 0 & (phase = OPEN | phase = DRAIN) then
    applied[fifo[0].pix] := (applied[fifo[0].pix] + 1) % VERSIONS;
    PopHead();
    disc_left := disc_left - 1;
    head_wait := 0;
  else
    may_pop := fifo_count > 0 & (phase = OPEN | (phase = DRAIN & frame_left > 0));
    if may_pop & !is_a & !Hazard(fifo[0].pix) then
      popped.valid := true;
      popped.pix := fifo[0].pix;
      popped.tag := fifo[0].tag;
      popped.age := 0;
      PopHead();
      if phase = DRAIN then
        frame_left := frame_left - 1;
      end;
      head_wait := 0;
    elsif may_pop then
      head_wait := head_wait + 1;
    else
      head_wait := 0;
    end;
  end;

  -- timestamp arrival, against the fullness seen before the pop
  if arrival < PIXELS then
    if !full then
      fifo[fifo_count].pix := arrival;
      fifo[fifo_count].tag := arrived[arrival];
      fifo_count := fifo_count + 1;
      arrived[arrival] := (arrived[arrival] + 1) % VERSIONS;
    end;
  end;

  -- advance the pipeline
  for k := LAST_STAGE to 2 by -1 do
    pipe[k] := pipe[k-1];
    if pipe[k].valid then
      pipe[k].age := pipe[k].age + 1;
    end;
  end;
  pipe[1] := popped;
  if popped.valid then
    pipe[1].age := 1;
  end;

  -- step the sweep and start a frame sweep after the last write
  if sweeping then
    sweep_cycle := sweep_cycle + 1;
    if sweep_cycle = SWEEP_CYCLES then
      undefine sweep_cycle;
      undefine res_next;
      phase := CLOSED;
    end;
  elsif phase = DRAIN & disc_left = 0 & frame_left = 0 & PipeEmpty() & !is_a then
    phase := SWEEP;
    sweep_cycle := 0;
    res_next := 0;
  end;

  is_a := !is_a;
end;

startstate
begin
  undefine fifo;
  undefine sram;
  is_a := true;
  phase := CLEARING;
  fifo_count := 0;
  disc_left := 0;
  frame_left := 0;
  head_wait := 0;
  for k: stage_t do
    Vacate(pipe[k]);
  end;
  wr_valid := false;
  undefine wr_pix;
  undefine wr_val;
  for p: pixel_t do
    arrived[p] := 0;
    applied[p] := 0;
  end;
  sweep_cycle := 0;
  undefine res_next;
  cfg_pending := false;
end;

ruleset arrival: arrival_t do
  ruleset command: boolean do
    ruleset config: boolean do
      rule "clock edge"
        true
      ==>
      begin
        Cycle(arrival, command, config);
      end;
    end;
  end;
end;

invariant "head pops within 11 cycles"
  head_wait <= 11;
