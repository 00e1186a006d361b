const
  PREROLL: 2;                -- window bin -1, in the pre-roll block RAM
  LIMIT: 4;                  -- hits per bin in bank 0
  SWAPPED_LIMIT: 3;          -- hits per bin in bank 1, after the marker

type
  Bin: 0..PREROLL;
  Bank: 0..1;
  Count: 0..LIMIT;
  Sum: 0..LIMIT+1;

  InputKind: enum { IDLE, HIT, MARKER };

  Stage: record
    valid: boolean;
    bank: Bank;
    bin: Bin;
    expect: Count;           -- ghost count after this hit
  end;

  ReadStage: record
    valid: boolean;
    bank: Bank;
    bin: Bin;
    expect: Count;
    ram: Count;              -- read port output, undefined after a collision
  end;

  CountStage: record
    valid: boolean;
    bank: Bank;
    bin: Bin;
    expect: Count;
    stored: Count;           -- count registered at the end of D
    from_write: boolean;     -- operand selects, registered in D
    from_last: boolean;
    from_prior: boolean;
  end;

  Write: record
    valid: boolean;
    bank: Bank;
    bin: Bin;
    data: Count;
  end;

var
  ram: array [Bank] of array [Bin] of Count;
  ghost: array [Bank] of array [Bin] of Count;
  active: Bank;
  marker_sent: boolean;
  r: Stage;
  d: ReadStage;
  c: CountStage;
  w: Write;
  last: Write;               -- write of the cycle before
  prior: Write;              -- write of two cycles before

function matches_d(valid: boolean; bank: Bank; bin: Bin): boolean;
begin
  return valid & bank = d.bank & bin = d.bin;
end;

function matches_c(valid: boolean; bank: Bank; bin: Bin): boolean;
begin
  return valid & bank = c.bank & bin = c.bin;
end;

-- A read port reads the address that the write port writes on the same edge.
function collides(): boolean;
begin
  return r.valid & w.valid & r.bank = w.bank & r.bin = w.bin;
end;

startstate "reset"
begin
  for b: Bank do
    for i: Bin do
      ram[b][i] := 0;
      ghost[b][i] := 0;
    end;
  end;
  active := 0;
  marker_sent := false;
  undefine r;
  r.valid := false;
  undefine d;
  d.valid := false;
  undefine c;
  c.valid := false;
  undefine w;
  w.valid := false;
  undefine last;
  last.valid := false;
  undefine prior;
  prior.valid := false;
end;

-- The bin of a non-hit is held at 0, so that no two firings lead to the same
-- state. A read that collides with a write is left undefined, and rumur
-- stops on any read of it, so it must never reach an operand.
ruleset kind: InputKind; bin: Bin do
  rule "clock edge"
    (kind = HIT | bin = 0)
    & (kind != HIT | ghost[active][bin] < (active = 0 ? LIMIT : SWAPPED_LIMIT))
    & (kind != MARKER | !marker_sent)
  ==>
  var
    value: Count;
    formed: Sum;
    next_r: Stage;
    next_d: ReadStage;
    next_c: CountStage;
    next_w: Write;
  begin
    -- STAGE C
    undefine next_w;
    next_w.valid := false;
    if c.valid then
      if c.from_write then
        value := w.data;
      elsif c.from_last then
        value := last.data;
      elsif c.from_prior then
        value := prior.data;
      else
        value := c.stored;
      endif;
      formed := value + 1;
      if formed != c.expect then
        error "stage C formed a wrong count";
      endif;
      next_w.valid := true;
      next_w.bank := c.bank;
      next_w.bin := c.bin;
      next_w.data := formed;
    endif;

    -- STAGE D
    -- The selects of the next cycle come from the keys of this one. The
    -- event in C now is in W next, W is the last write and the last write is
    -- the prior one.
    undefine next_c;
    next_c.valid := false;
    if d.valid then
      next_c.valid := true;
      next_c.bank := d.bank;
      next_c.bin := d.bin;
      next_c.expect := d.expect;
      next_c.from_write := matches_d(c.valid, c.bank, c.bin);
      next_c.from_last := matches_d(w.valid, w.bank, w.bin);
      next_c.from_prior := matches_d(last.valid, last.bank, last.bin);

      -- A forwarded operand drops the stored word, so that a collided read
      -- in it adds no states.
      if next_c.from_write | next_c.from_last | next_c.from_prior then
        undefine next_c.stored;
      else
        next_c.stored := d.ram;
      endif;
    endif;

    -- STAGE R
    undefine next_d;
    next_d.valid := false;
    if r.valid then
      next_d.valid := true;
      next_d.bank := r.bank;
      next_d.bin := r.bin;
      next_d.expect := r.expect;
      if collides() then
        undefine next_d.ram;
      else
        next_d.ram := ram[r.bank][r.bin];
      endif;
    endif;

    -- STAGE W
    if w.valid then
      ram[w.bank][w.bin] := w.data;
    endif;
    prior := last;
    last := w;

    -- INPUT
    undefine next_r;
    next_r.valid := false;
    if kind = HIT then
      ghost[active][bin] := ghost[active][bin] + 1;
      next_r.valid := true;
      next_r.bank := active;
      next_r.bin := bin;
      next_r.expect := ghost[active][bin];
    elsif kind = MARKER then
      active := 1 - active;
      marker_sent := true;
    endif;

    r := next_r;
    d := next_d;
    c := next_c;
    w := next_w;
  end;
endruleset;

invariant "count differs from the hits once the pipeline drains"
  (r.valid | d.valid | c.valid | w.valid)
  | forall b: Bank do forall i: Bin do ram[b][i] = ghost[b][i] end end;

-- The engine decides the selects a stage early. They must equal the compare
-- of the keys now in C, W and the two write registers.
invariant "registered operand select differs from the keys"
  !c.valid
  | (c.from_write = matches_c(w.valid, w.bank, w.bin)
     & c.from_last = matches_c(last.valid, last.bank, last.bin)
     & c.from_prior = matches_c(prior.valid, prior.bank, prior.bin));

cover "hit reads the bin that port B writes" collides();

cover "four hits in one bin in flight"
  r.valid & d.valid & c.valid & w.valid
  & r.bin = d.bin & d.bin = c.bin & c.bin = w.bin
  & r.bank = d.bank & d.bank = c.bank & c.bank = w.bank;

cover "window bin takes the prior write" c.valid & c.from_prior;

cover "pre-roll bin takes the prior write"
  c.valid & c.bin = PREROLL & c.from_prior;

cover "prior write in the same bin of the other bank"
  c.valid & prior.valid & c.bin = prior.bin & c.bank != prior.bank;
