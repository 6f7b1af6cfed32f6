const
  PSN: 4;                     -- PDCP SN space, a 2-bit SN stands in for 12 or 18 bits
  CAP: 2;                     -- 2^(SN length - 1)
  PACKETS: 5;                 -- packets offered by the core
  MAXSN: 14;                  -- NR-U SNs the model can hand out
  CHANNEL: 2;
  QUEUE: 2;                   -- lost-range queue entries
  HISTORY: 2;                 -- run-history records
  RANGES: 2;                  -- lost NR-U SN ranges in one report
  PIECES: 4;                  -- COUNT pieces one report can map to
  DBS_MAX: 2;                 -- desired buffer size, in PDUs
  LOSSES: 2;
  REPEATS: 1;
  FREEZES: 1;
  FLUSHES: 1;
  DISCARDS: 1;                -- discard steps of a bearer with a finite timer

  -- fix switches, false brings back the faulty rule
  FIX_WINDOW_HOLD: true;
  FIX_STALL_RESEND: true;
  FIX_STALE_H: true;
  FIX_COUNT_REASSIGN: true;
  FIX_CAP_FROM_CONFIRMED: true;
  FIX_AM_DROP_CONFIRMED: true;
  FIX_DISCARD_REFUSAL: true;
  FIX_ROLL_BACK: true;
  FIX_NOPDU_RECORD: true;

type
  Count: -1..PACKETS;
  Sn: 0..MAXSN;
  Pkt: 0..PACKETS;
  Entry: 0..PACKETS - 1;

  -- A frame without a PDU has count -1.
  Frame: record
    sn: Sn;
    count: Count;
    retx: boolean;
    pkt: Pkt;
    flush: boolean;
    flushed: Count;
  end;

  SnRange: record
    first: Sn;
    last: Sn;
  end;

  Report: record
    has_h: boolean;
    h_sn: 0..PSN - 1;
    h_count: Count;           -- what the DU meant, never read by the card
    dbs: 0..DBS_MAX;
    nranges: 0..RANGES;
    ranges: array [1..RANGES] of SnRange;
  end;

  CountRange: record
    first: Count;
    last: Count;
  end;

  HistoryRecord: record
    sn: Sn;
    count: Count;
  end;

var
  am: boolean;                -- RLC AM bearer, else RLC UM
  finite: boolean;            -- finite discard timer

  -- CARD
  assign: Count;              -- next COUNT to give a packet
  window_low: Count;
  next_new: Count;
  confirmed: Count;           -- last confirmed COUNT + 1
  flushed: Count;             -- highest COUNT sent and then discarded, flushed or confirmed
  pending: boolean;           -- DL Flush pending
  flush_due: boolean;         -- a frame carrying DL Flush is still to go
  credit: -PACKETS..DBS_MAX;
  since_flush: boolean;
  frozen: boolean;
  next_sn: Sn;
  last_sent: Count;
  held: array [Entry] of boolean;
  content: array [Entry] of Pkt;
  queue: array [1..QUEUE] of CountRange;
  queued: 0..QUEUE;
  history: array [1..HISTORY] of HistoryRecord;   -- newest first
  recorded: 0..HISTORY;
  history_lost: boolean;

  -- DU
  expected_sn: Sn;
  highest: Count;             -- UM: highest COUNT received, AM: highest in sequence
  delivered: Count;           -- AM: highest COUNT the UE has in sequence
  due: boolean;
  periodic: boolean;
  lost: array [1..RANGES] of SnRange;
  nlost: 0..RANGES;

  -- LINKS
  down: array [1..CHANNEL] of Frame;
  ndown: 0..CHANNEL;
  up: array [1..CHANNEL] of Report;
  nup: 0..CHANNEL;

  -- GHOSTS AND BUDGETS
  arrived: Pkt;
  sent_count: array [Sn] of Count;
  received: array [Entry] of boolean;
  received_pkt: array [Entry] of Pkt;
  excused: array [Entry] of boolean;
  last_new: Count;
  discarded: array [Entry] of boolean;
  losses: 0..LOSSES;
  repeats: 0..REPEATS;
  freezes: 0..FREEZES;
  flushes: 0..FLUSHES;
  discards: 0..DISCARDS;

-- HELPERS

function min(a: Count; b: Count): Count;
begin
  if a < b then return a; else return b; end;
end;

function max(a: Count; b: Count): Count;
begin
  if a > b then return a; else return b; end;
end;

function cap_base(): Count;
begin
  if FIX_CAP_FROM_CONFIRMED then
    return min(window_low, confirmed);
  else
    return window_low;
  end;
end;

function in_flight(c: Count): boolean;
begin
  for i := 1 to CHANNEL do
    if i <= ndown & down[i].count = c then return true; end;
  end;
  return false;
end;

function queue_low(): Count;
var low: Count;
begin
  low := PACKETS;
  for i := 1 to QUEUE do
    if i <= queued then low := min(low, queue[i].first); end;
  end;
  return low;
end;

-- CARD: RELEASE PATH

procedure release(upto: Count; checked: boolean);
begin
  assert upto <= assign "window low passes the last assigned COUNT";
  for c := 0 to PACKETS - 1 do
    if c >= window_low & c < upto then
      assert held[c] "slot freed twice";
      if checked then
        assert received[c] | in_flight(c) | excused[c] | discarded[c]
          "PDU freed before the DU had it";
      end;
      held[c] := false;
      undefine content[c];
    end;
  end;
  window_low := upto;
end;

-- An RLC AM h confirms every COUNT below it, so only RLC UM holds window low
-- at the lowest queued COUNT.
function am_drops(): boolean;
begin
  return am & FIX_AM_DROP_CONFIRMED;
end;

procedure update_window_low();
var low: Count;
begin
  low := confirmed;
  if FIX_WINDOW_HOLD & queued > 0 & !am_drops() then
    low := min(low, queue_low());
  end;
  if low > window_low then
    release(low, true);
  end;
end;

-- CARD: SENDING

-- Every frame carries DL Flush while it is pending.
procedure mark_flush();
begin
  down[ndown].flush := pending;
  if down[ndown].flush then
    down[ndown].flushed := flushed;
  else
    undefine down[ndown].flushed;
  end;
  if pending then flush_due := false; end;
end;

procedure add_record(c: Count);
begin
  for i := HISTORY to 2 by -1 do
    history[i] := history[i - 1];
  end;
  if recorded = HISTORY then
    history_lost := true;
  else
    recorded := recorded + 1;
  end;
  history[1].sn := next_sn;
  history[1].count := c;
end;

-- A frame without a PDU is recorded as a frame of COUNT flushed, which lies
-- below window low, so a report that names it queues nothing.
procedure send_nopdu();
begin
  assert next_sn < MAXSN "model out of NR-U SNs";
  if FIX_NOPDU_RECORD then
    if flushed != last_sent + 1 then add_record(flushed); end;
    last_sent := flushed;
  end;
  ndown := ndown + 1;
  down[ndown].sn := next_sn;
  down[ndown].count := -1;
  down[ndown].retx := false;
  undefine down[ndown].pkt;
  mark_flush();
  sent_count[next_sn] := -1;
  next_sn := next_sn + 1;
end;

procedure send(c: Count; retx: boolean);
begin
  assert next_sn < MAXSN "model out of NR-U SNs";
  assert c >= 0 & c < PACKETS & held[c] "frame sent from a free slot";
  assert !(am & retx & c < confirmed) "resend of a COUNT the DU confirmed";

  if c != last_sent + 1 then add_record(c); end;
  last_sent := c;

  ndown := ndown + 1;
  down[ndown].sn := next_sn;
  down[ndown].count := c;
  down[ndown].retx := retx;
  down[ndown].pkt := content[c];
  mark_flush();
  sent_count[next_sn] := c;
  next_sn := next_sn + 1;
end;

procedure pop_queue();
begin
  for i := 1 to QUEUE - 1 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE];
  queued := queued - 1;
end;

-- CARD: REPORT HANDLING

procedure push_range(first: Count; last: Count);
begin
  assert queued < QUEUE "lost-range queue overrun";
  queued := queued + 1;
  queue[queued].first := first;
  queue[queued].last := last;
end;

-- Each run of the history that a lost range covers gives one piece, and the
-- pieces are queued in report order without merging, so one COUNT can be
-- queued twice. Pieces that do not fit go into the last free entry as one
-- range from the lowest to the highest COUNT left.
procedure queue_pieces(npieces: 0..PIECES; first: array [1..PIECES] of Count;
                       last: array [1..PIECES] of Count);
var keep: 0..PIECES; low: Count; high: Count;
begin
  if npieces = 0 then return; end;

  if npieces <= QUEUE - queued then
    keep := npieces;
  else
    keep := QUEUE - queued - 1;
  end;
  for i := 1 to PIECES do
    if i <= keep then push_range(first[i], last[i]); end;
  end;
  if keep < npieces then
    low := PACKETS; high := -1;
    for i := 1 to PIECES do
      if i > keep & i <= npieces then
        low := min(low, first[i]);
        high := max(high, last[i]);
      end;
    end;
    push_range(low, high);
  end;
end;

-- A lost NR-U SN maps through the newest record at or below it. A range that
-- starts below every record kept sends the whole window again, and the later
-- ranges of the report are not mapped.
procedure map_ranges(r: Report);
var npieces: 0..PIECES; first: array [1..PIECES] of Count;
    last: array [1..PIECES] of Count; run: 0..HISTORY; previous: 0..HISTORY;
    c: Count; rewind: boolean; twice: boolean; keep: 0..PIECES;
begin
  npieces := 0;
  rewind := false;

  for k := 1 to RANGES do
    if k <= r.nranges & !rewind then
      assert r.ranges[k].last < next_sn & r.ranges[k].first <= r.ranges[k].last
        "report names an NR-U SN never sent";
      previous := 0;
      for s := 0 to MAXSN - 1 do
        if !rewind & s >= r.ranges[k].first & s <= r.ranges[k].last then
          run := 0;
          for i := 1 to recorded do
            if run = 0 & history[i].sn <= s then run := i; end;
          end;

          if run = 0 then
            assert history_lost "run history has no record for an NR-U SN";
            rewind := true;
          else
            c := history[run].count + (s - history[run].sn);
            if sent_count[s] = -1 then
              cover true "a report names a frame without a PDU";
              assert c < window_low "run history maps an NR-U SN to the wrong COUNT";
            else
              assert c = sent_count[s] "run history maps an NR-U SN to the wrong COUNT";
            end;
            if run != previous then
              assert npieces < PIECES "model out of report pieces";
              npieces := npieces + 1;
              first[npieces] := c;
              previous := run;
            end;
            last[npieces] := c;
          end;
        end;
      end;
    end;
  end;

  if rewind then
    assert npieces < PIECES "model out of report pieces";
    npieces := npieces + 1;
    first[npieces] := window_low;
    last[npieces] := next_new - 1;
  end;

  -- clip to the window, drop empty pieces
  keep := 0;
  for i := 1 to PIECES do
    if i <= npieces then
      if max(first[i], window_low) <= min(last[i], next_new - 1) then
        keep := keep + 1;
        first[keep] := max(first[i], window_low);
        last[keep] := min(last[i], next_new - 1);
      end;
    end;
  end;

  twice := false;
  for i := 1 to PIECES do
    for j := 1 to PIECES do
      if i < j & j <= keep then
        if first[i] <= last[j] & first[j] <= last[i] then twice := true; end;
      end;
    end;
  end;
  cover twice "one report queues a COUNT twice";

  queue_pieces(keep, first, last);
end;

-- Once a discard has moved window low past confirmed, h is taken from
-- confirmed - 1. After a flush the release 1.0 range stays.
function h_low(): Count;
begin
  if since_flush then return window_low - 1; end;
  return min(window_low, confirmed) - 1;
end;

procedure take_report(r: Report);
var hc: Count; in_range: boolean;
begin
  in_range := false;
  if r.has_h then
    for c := -1 to PACKETS - 1 do
      if c >= h_low() & c <= next_new - 1 & (c + PSN) % PSN = r.h_sn then
        assert !in_range "PDCP SN maps to two COUNTs in the report range";
        hc := c;
        in_range := true;
      end;
    end;
  end;

  if in_range then
    assert hc = r.h_count "report h mapped to the wrong COUNT";
    cover hc < window_low - 1 "an h below window low is accepted";
    since_flush := false;
    confirmed := max(confirmed, hc + 1);
    if hc >= flushed then
      flushed := hc;
      pending := false;
    end;
    credit := r.dbs - (next_new - max(hc + 1, window_low));
  elsif !r.has_h | (FIX_STALE_H & since_flush) then
    credit := r.dbs - (next_new - window_low);
  else
    -- counted and ignored
    return;
  end;

  -- An RLC AM report trims first, so its ranges are clipped to its own h.
  if am_drops() then
    update_window_low();
    map_ranges(r);
  else
    map_ranges(r);
    update_window_low();
  end;
end;

-- DU

-- On DL Flush the DU drops the PDUs up to the flushed COUNT and counts them
-- as passed, so its next report's h is at least that COUNT.
procedure du_flush(f: Frame);
begin
  if f.flush then
    highest := max(highest, f.flushed);
    if am then
      while highest + 1 < PACKETS & received[highest + 1] do
        highest := highest + 1;
      end;
    end;
  end;
end;

procedure du_take(f: Frame);
begin
  if f.sn < expected_sn then
    assert f.sn = expected_sn - 1 & (f.count = -1 | received[f.count])
      "DU got an old NR-U SN that is not a repeat";
    return;
  end;

  if f.sn > expected_sn then
    assert nlost < RANGES "DU lost-range list overrun";
    nlost := nlost + 1;
    lost[nlost].first := expected_sn;
    lost[nlost].last := f.sn - 1;
  end;
  expected_sn := f.sn + 1;
  du_flush(f);
  due := true;
  if f.count = -1 then return; end;

  if received[f.count] then
    assert received_pkt[f.count] = f.pkt "one COUNT carried two PDUs";
  end;
  received[f.count] := true;
  received_pkt[f.count] := f.pkt;
  if am then
    while highest + 1 < PACKETS & received[highest + 1] do
      highest := highest + 1;
    end;
  else
    highest := max(highest, f.count);
  end;
  due := true;
end;

procedure du_report();
var h: Count;
begin
  if am then h := delivered; else h := highest; end;
  nup := nup + 1;
  up[nup].has_h := h >= 0;
  if h >= 0 then
    up[nup].h_sn := h % PSN;
    up[nup].h_count := h;
  end;
  up[nup].dbs := DBS_MAX;
  up[nup].nranges := nlost;
  for i := 1 to RANGES do
    if i <= nlost then up[nup].ranges[i] := lost[i]; end;
  end;
  undefine lost;
  nlost := 0;
  due := false;
  periodic := false;
end;

-- END STATE

function quiescent(): boolean;
begin
  return arrived = PACKETS & ndown = 0 & nup = 0 & !due & !frozen & queued = 0
    & window_low = next_new & next_new = assign & (!am | delivered = highest)
    & !pending;
end;

-- After a flush the cap counts from the last confirmed COUNT. If that blocks
-- and no report can move it, the host must install the bearer again.
function needs_reinstall(): boolean;
begin
  return arrived = PACKETS & ndown = 0 & nup = 0 & !due & !frozen & queued = 0
    & window_low = next_new & next_new < assign & next_new - cap_base() >= CAP;
end;

ruleset mode: boolean; timer: boolean do
startstate
begin
  am := mode;
  finite := timer;
  assign := 0; window_low := 0; next_new := 0; confirmed := 0;
  flushed := -1; pending := false; flush_due := false;
  credit := 0; since_flush := false; frozen := false;
  next_sn := 0; last_sent := -1;
  for i: Entry do held[i] := false; end;
  undefine content;
  undefine queue; queued := 0;
  undefine history;
  history[1].sn := 0; history[1].count := 0;
  recorded := 1; history_lost := false;

  expected_sn := 0; highest := -1; delivered := -1; due := false; periodic := true;
  undefine lost; nlost := 0;

  undefine down; ndown := 0;
  undefine up; nup := 0;

  arrived := 0;
  undefine sent_count;
  for i: Entry do
    received[i] := false; excused[i] := false; discarded[i] := false;
  end;
  undefine received_pkt;
  last_new := -1;
  losses := 0; repeats := 0; freezes := 0; flushes := 0; discards := 0;
end;
end;

-- CARD RULES

-- A bearer with a finite timer refuses a reserve once next to assign reaches
-- the last confirmed COUNT + CAP.
function refused(): boolean;
begin
  return FIX_DISCARD_REFUSAL & finite & assign - confirmed >= CAP - 1;
end;

rule "packet arrives"
  arrived < PACKETS
==>
begin
  if !frozen & !refused() then
    held[assign] := true;
    content[assign] := arrived;
    assign := assign + 1;
  end;
  arrived := arrived + 1;
end;

function new_data_may_go(): boolean;
begin
  return next_new < assign & credit > 0 & next_new - cap_base() < CAP;
end;

rule "send new data"
  !frozen & new_data_may_go() & queued = 0 & ndown < CHANNEL
==>
begin
  assert next_new = last_new + 1 "new data skipped a COUNT";
  last_new := next_new;
  send(next_new, false);
  next_new := next_new + 1;
  credit := credit - 1;
end;

rule "resend lost COUNT"
  !frozen & queued > 0 & ndown < CHANNEL
==>
var c: Count;
begin
  c := queue[1].first;
  if c >= window_low & c < next_new then
    send(c, true);
  end;
  if c = queue[1].last then
    pop_queue();
    update_window_low();
  else
    queue[1].first := c + 1;
  end;
end;

rule "stall timeout resends window low"
  FIX_STALL_RESEND & !frozen & window_low < next_new & queued = 0
  & ndown = 0 & nup = 0 & !due & (!am | delivered = highest)
==>
begin
  send(window_low, true);
end;

rule "take report"
  nup > 0 & (up[1].nranges = 0 | queued < QUEUE)
==>
var r: Report;
begin
  r := up[1];
  for i := 1 to CHANNEL - 1 do up[i] := up[i + 1]; end;
  undefine up[CHANNEL];
  nup := nup - 1;
  take_report(r);
end;

rule "supervision freezes the DU"
  !frozen & freezes < FREEZES & (assign != window_low | pending) & nup = 0 & !due
==>
begin
  frozen := true;
  freezes := freezes + 1;
end;

rule "host thaws the DU"
  frozen
==>
begin
  frozen := false;
end;

-- A host flush of a frozen DU and an SDRAM-down abort look the same from here.
rule "flush or abort"
  flushes < FLUSHES & !am
==>
begin
  release(assign, false);
  if FIX_COUNT_REASSIGN then
    assign := next_new;
  else
    next_new := assign;
  end;
  window_low := next_new;
  flushed := max(flushed, next_new - 1);
  if flushed >= confirmed then
    pending := true;
    flush_due := true;
  end;
  undefine queue; queued := 0;
  since_flush := true;
  credit := 0;
  periodic := true;
  flushes := flushes + 1;
end;

-- DISCARD TIMER

-- COUNTs expire in COUNT order, so a step drops a leading run of the window.
-- Commits are immediate here, so every COUNT below next to assign is committed.
ruleset upto: 1..PACKETS do
  rule "discard step"
    finite & discards < DISCARDS & window_low < upto & upto <= assign
  ==>
  var sent_top: Count; low: Count;
  begin
    low := window_low;
    sent_top := min(upto, next_new) - 1;
    for c := 0 to PACKETS - 1 do
      if c >= window_low & c < upto then discarded[c] := true; end;
    end;
    release(upto, false);
    if next_new < upto then
      next_new := upto;
      last_new := upto - 1;
    end;
    if sent_top >= low & sent_top > flushed & sent_top >= confirmed then
      flushed := sent_top;
      pending := true;
      flush_due := true;
    end;
    if FIX_ROLL_BACK & window_low = assign & flushed + 1 < assign then
      cover true "roll back";
      assign := flushed + 1;
      next_new := flushed + 1;
      window_low := flushed + 1;
      last_new := flushed;
      for c := 0 to PACKETS - 1 do
        if c >= assign then discarded[c] := false; end;
      end;
    end;
    discards := discards + 1;
  end;
end;

rule "send a frame without a PDU"
  !frozen & pending & flush_due & queued = 0 & !new_data_may_go() & ndown < CHANNEL
==>
begin
  send_nopdu();
end;

-- A lost frame without a PDU is repeated after the stall time-out.
rule "stall time-out repeats DL Flush"
  FIX_STALL_RESEND & !frozen & pending & !flush_due & window_low = next_new & queued = 0
  & ndown = 0 & nup = 0 & !due & (!am | delivered = highest)
==>
begin
  flush_due := true;
end;

-- DU AND LINK RULES

rule "DU takes a frame"
  ndown > 0
==>
var f: Frame;
begin
  f := down[1];
  for i := 1 to CHANNEL - 1 do down[i] := down[i + 1]; end;
  undefine down[CHANNEL];
  ndown := ndown - 1;
  du_take(f);
end;

-- RLC AM delivers to the UE some time after the DU has the PDUs in sequence.
rule "UE takes the PDUs in sequence"
  am & delivered < highest
==>
begin
  delivered := highest;
  due := true;
end;

-- A periodic report is offered only when the card is waiting for one, so that
-- the DU does not chatter in every state.
rule "DU reports"
  nup < CHANNEL & (due | periodic
    | (nup = 0 & ndown = 0 & credit <= 0 & next_new < assign))
==>
begin
  du_report();
end;

rule "frame lost"
  ndown > 0 & losses < LOSSES
==>
var c: Count;
begin
  c := down[1].count;
  if c >= 0 & c < window_low then excused[c] := true; end;
  for i := 1 to CHANNEL - 1 do down[i] := down[i + 1]; end;
  undefine down[CHANNEL];
  ndown := ndown - 1;
  losses := losses + 1;
end;

rule "report lost"
  nup > 0 & losses < LOSSES
==>
begin
  -- lost ranges named only by this report cannot be recovered
  for k := 1 to RANGES do
    for s := 0 to MAXSN - 1 do
      if k <= up[1].nranges & s >= up[1].ranges[k].first & s <= up[1].ranges[k].last
         & sent_count[s] >= 0 then
        excused[sent_count[s]] := true;
      end;
    end;
  end;
  for i := 1 to CHANNEL - 1 do up[i] := up[i + 1]; end;
  undefine up[CHANNEL];
  nup := nup - 1;
  losses := losses + 1;
end;

-- Runs with a finite timer repeat nothing, to keep the model inside its time.
rule "frame repeated"
  ndown > 0 & repeats < REPEATS & !finite
==>
begin
  du_take(down[1]);
  repeats := repeats + 1;
end;

rule "report repeated"
  nup > 0 & nup < CHANNEL & repeats < REPEATS & !finite
==>
begin
  for i := nup to 1 by -1 do up[i + 1] := up[i]; end;
  nup := nup + 1;
  repeats := repeats + 1;
end;

rule "idle"
  quiescent() | needs_reinstall()
==>
begin
end;

-- INVARIANTS

invariant "slot held exactly for the COUNTs in the ring"
  forall c: Entry do held[c] = (c >= window_low & c < assign) end;

invariant "window pointers in order"
  0 <= window_low & window_low <= next_new & next_new <= assign;

invariant "window cap"
  next_new - cap_base() <= CAP;

liveness "bearer can always finish"
  quiescent() | needs_reinstall();

invariant "no slot left at the end"
  !quiescent() | forall c: Entry do !held[c] end;

-- Nothing the DU could confirm is left, so no report can lift the refusal.
invariant "refusal that no report can lift"
  !(finite & window_low = assign & flushed + 1 = confirmed & assign - confirmed >= CAP - 1);

invariant "flushed between the last confirmed COUNT and next new"
  confirmed - 1 <= flushed & flushed < next_new;

invariant "flushed below window low while DL Flush is pending"
  !pending | flushed < window_low;
