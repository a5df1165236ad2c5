-- VARIANTS
-- Each flag reproduces one fault that the model must find. The run script
-- sets one at a time in a copy of this file.
const
  ASYNC_SWAP_REQUEST: false;  -- per-port swap request inside the async core reset
  TRAIN_ANY_PORTS: false;     -- run starts and completes with a port down
  HOLD_IN_RESET: false;       -- core reset clears HOLD
  SHORT_GAP: false;           -- gap falls one clock before the tone 0 latch
  EARLY_SET_DONE: false;      -- READY on the denoiser's set_done, stores still in flight
  SILENCE_UNFLAGGED: false;   -- the restart after a silent stream leaves the flags set
  LATCH_CLEAR_WINS: false;    -- the latch clears a restart flag set in the same clock
  DECISION_AFTER_READY: false; -- READY on set_stored, change flops a clock later

-- CONFIGURATION
-- The host readback together with the restart and count rules is far too
-- large for the time allowed, so the file is run twice. As given, the host
-- reads the banks and every set is taken whole. With COUNT_RUN set, the
-- restart flags and update counts are kept, COEF_CLEAR can come in any clock
-- while the core runs, HOLD is written at random and nothing reads the banks.
-- The symbol stream can also stop after any symbol and come back later, and
-- while it is stopped the silence restart of every port can come in any clock.
-- The change decision of a set is a free choice for every port whose run
-- latched s_p >= 2.
-- LIVE_RUN, set together with COUNT_RUN, cuts the count run down until
-- Rumur's single-threaded liveness pass fits in the time allowed. HOLD stays
-- clear and a core reset reaches every async group at once, without an edge
-- in between. Restarts from COEF_CLEAR, the silence, the symbol tag and the
-- change decision all stay.
const
  COUNT_RUN: false;
  LIVE_RUN: false;

-- SIZES
-- Two ports with one source each are the smallest case in which a set can
-- be split between ports. A two-symbol run lets a port drop inside a run.
-- With three store stages the last store lands one clock after the swap that
-- a set_done without the wait would allow, as in the averaging pipeline. The
-- host run keeps one stage and sets READY from set_stored. While set_done
-- waits for the stores, a deeper pipeline or the decision clock only moves
-- READY later, and the write timing is free anyway.
-- In the count run only port 0 drops or shows a change. The same events on
-- port 1 would act on the run and the counts in the same way, and port 1
-- keeps averaging while port 0 restarts.
-- The count run adds one stage for the change sums after the store, so
-- store_busy covers one clock more than the stores. Its denoiser writes the
-- two responses on consecutive clocks.
-- AVG_SHIFT is fixed at 2 or more, so the model keeps only whether s_p is 0,
-- 1 or at least 2. Counts saturate at 3, the first count with s_p = 2, which
-- still separates the swap rules "1" and "n + 1". Change counts saturate at 1.
-- Three versions in the count run tell the current set from the two before.
-- The version and valid clear of COEF_CLEAR (as in release 1.0) is left out,
-- so the version also names the set that a word belongs to.
const
  NPORT: 2;
  NSRC: 1;
  TRAIN_LEN: 2;
  NSTORE: COUNT_RUN ? 3 : 1;
  NSTAGE: COUNT_RUN ? 4 : 1;
  NVERSION: COUNT_RUN ? 3 : 4;
  COUNT_MAX: 3;
  DEEP_COUNT: 3;
  CHANGE_MAX: 1;
  CHANGE_PORT: 0;

type
  port_t: 0..NPORT-1;
  src_t: 0..NSRC-1;
  bank_t: 0..1;
  version_t: 0..NVERSION-1;
  tag_t: 0..NVERSION;          -- NVERSION marks a response being written
  count_t: 0..TRAIN_LEN-1;
  resp_t: 0..NPORT*NSRC-1;
  stage_t: 0..NSTAGE-1;
  update_t: 0..COUNT_MAX;
  change_t: 0..CHANGE_MAX;

  store_t: record
    resp: resp_t;                -- undefined where no store is in flight
  end;

  phase_t: enum { IDLE, GAP1, GAP2, GAP3, TONE0, TONE1, TONE2 };
  shadow_t: enum { EMPTY, WRITING, READY };
  run_t: enum { FREE, ACCUMULATE, DONE };
  denoise_t: enum { DEN_IDLE, DEN_READ, DEN_WRITE };
  kind_t: enum { K_OTHER, K_START, K_NEXT };
  reset_t: enum { RUNNING, ASSERTING, HELD, CLEARED };
  host_t: enum { H_IDLE, H_HOLD_WAIT, H_VERSION, H_DATA, H_CHECK };

var
  -- SUBTRACTOR PIPELINE (async reset)
  phase: phase_t;
  sub_bank: array [port_t] of bank_t;    -- latched at tone 0
  sub_version: version_t;
  sub_valid: boolean;
  symbol_down: boolean;                  -- a port was down during this symbol

  -- STORE PIPELINE AND CHANGE SUMS (async reset, in the cancellers)
  store: array [stage_t] of store_t;     -- the last stage sums, the one before stores
  store_bank: bank_t;                    -- port B read bank, latched at the start

  -- SWAP REGISTER AND SHADOW STATE (outside the async reset)
  active: array [port_t] of bank_t;
  version: version_t;
  valid: boolean;
  shadow: shadow_t;
  swap_request: array [port_t] of boolean;
  hold: boolean;

  -- RESTART FLAGS AND UPDATE COUNTS (outside the async reset)
  restart: array [port_t] of boolean;
  update_count: array [port_t] of update_t;
  latched_restart: array [port_t] of boolean;
  merge: array [port_t] of boolean;      -- s_p > 0 for the set being built
  deep: array [port_t] of boolean;       -- s_p >= 2 for the set being built

  -- CHANGE DECISION (outside the async reset, cleared in every reset clock)
  set_decided: boolean;
  change: array [port_t] of boolean;
  late_decided: boolean;                 -- variant only
  late_change: array [port_t] of boolean;
  change_count: array [port_t] of change_t;

  -- TRAINING RUN AND DENOISER (async reset)
  run: run_t;
  run_count: count_t;
  set_done_seen: boolean;                -- waits for the stores to drain
  den: denoise_t;
  den_resp: resp_t;

  -- COEFFICIENT BANKS
  coef: array [port_t] of array [bank_t] of array [src_t] of tag_t;

  -- PORTS AND RESET
  port_up: array [port_t] of boolean;
  rst: reset_t;
  pending_pipe: boolean;
  pending_run: boolean;
  pending_den: boolean;
  pending_request: array [port_t] of boolean;
  assert_edge: boolean;                  -- an edge fell while asserting

  -- HOST
  host: host_t;
  host_held: boolean;
  host_edge: boolean;
  host_version: version_t;
  host_bank: bank_t;
  host_resp: resp_t;
  host_data: array [resp_t] of tag_t;
  host_swaps: 0..NVERSION;

  -- GHOSTS
  run_taint: boolean;
  den_taint: boolean;
  set_taint: boolean;
  swap_due: boolean;
  just_swapped: boolean;
  build_version: version_t;              -- version the set being built will carry
  chain: array [port_t] of update_t;     -- sets latched after the last restart and swapped in
  chain_at_swap: array [port_t] of update_t;   -- chain as the last swap or COEF_CLEAR left it
  fresh: array [port_t] of boolean;      -- no restart since this set's latch
  latch_restart: boolean;
  decided: boolean;                      -- the set's decision is formed
  changes: array [port_t] of change_t;   -- decisions registered, less those cleared
  clear_on_change: boolean;

-- FUNCTIONS
function resp_port(r: resp_t): port_t;
begin
  return r / NSRC;
end;

function held_run(): boolean;
begin
  return rst != RUNNING & !pending_run;
end;

function held_den(): boolean;
begin
  return rst != RUNNING & !pending_den;
end;

function held_pipe(): boolean;
begin
  return rst != RUNNING & !pending_pipe;
end;

function all_up(): boolean;
begin
  return forall p: port_t do port_up[p] endforall;
end;

function in_symbol(): boolean;
begin
  return phase = TONE0 | phase = TONE1 | phase = TONE2;
end;

function in_gap(): boolean;
begin
  return phase = IDLE | phase = GAP1;
end;

function store_busy(): boolean;
begin
  return exists i: stage_t do !isundefined(store[i].resp) endexists;
end;

-- A decision loads from set_stored and WRITING. The RTL's rst_n term adds
-- nothing here, because set_done_seen sits inside the same reset.
function deciding(): boolean;
begin
  return set_done_seen & !store_busy() & shadow = WRITING & !held_run();
end;

-- The cancellers' sums clear with their store pipelines, and a D_p of 0
-- never passes the threshold.
function sums_kept(): boolean;
begin
  return rst = RUNNING | pending_pipe;
end;

function whole_shadow(): boolean;
begin
  return forall p: port_t do forall q: src_t do
    !isundefined(coef[p][1 - store_bank][q]) & coef[p][1 - store_bank][q] = build_version
  endforall endforall;
end;

function whole_active(p: port_t): boolean;
begin
  return valid & forall q: src_t do coef[p][active[p]][q] = version endforall;
end;

-- Port B reads the same response in the bank latched at the start, which
-- must still hold the set that the new one replaces.
function active_word_ok(p: port_t; q: src_t): boolean;
begin
  if isundefined(coef[p][store_bank][q]) then
    return false;
  endif;
  return coef[p][store_bank][q] = (build_version + NVERSION - 1) % NVERSION;
end;

procedure discard_run();
begin
  run := FREE;
  undefine run_count;
  undefine run_taint;
end;

-- The contents of an EMPTY bank matter to no check, so they are dropped to
-- keep the state space small.
procedure forget_shadow();
begin
  for p: port_t do
    undefine coef[p][1 - active[p]];
  endfor;
end;

-- The same holds for what was latched for a set once it is neither built,
-- waiting nor in the store pipeline.
procedure forget_build();
begin
  if shadow = EMPTY & den = DEN_IDLE & !store_busy() then
    undefine store_bank;
    undefine build_version;
    undefine latched_restart;
    undefine merge;
    undefine deep;
    undefine fresh;
    undefine decided;
  endif;
end;

procedure clear_pipe();
begin
  phase := IDLE;
  undefine sub_bank;
  undefine sub_version;
  undefine sub_valid;
end;

procedure clear_den();
begin
  den := DEN_IDLE;
  undefine den_resp;
  undefine den_taint;
end;

procedure leave_assert();
begin
  if !pending_pipe & !pending_run & !pending_den
     & forall p: port_t do !pending_request[p] endforall then
    rst := HELD;
    undefine assert_edge;
  endif;
end;

-- Tone 0 latch and the run decisions taken at the start of a symbol. The
-- latch samples the bank select as it was before the edge.
procedure start_symbol(kind: kind_t; was_active: array [port_t] of bank_t;
                       was_version: version_t; was_valid: boolean);
begin
  assert !swap_due "READY set with hold clear missed the gap";
  phase := TONE0;
  sub_bank := was_active;
  sub_version := was_version;
  sub_valid := was_valid;
  if run = ACCUMULATE & kind != K_NEXT then
    discard_run();
  endif;
  if run = FREE & kind = K_START & (all_up() | TRAIN_ANY_PORTS) & !held_run() then
    run := ACCUMULATE;
    run_count := 0;
    run_taint := !all_up();
  endif;
end;

-- Counts at a swap, from the flags as they stand before the swap clock. The
-- ghost chain grows only by a set latched after the port's last restart.
procedure count_swap(was_restart: array [port_t] of boolean);
begin
  for p: port_t do
    if was_restart[p] then
      update_count[p] := 0;
    elsif latched_restart[p] then
      update_count[p] := 1;
    elsif update_count[p] < COUNT_MAX then
      update_count[p] := update_count[p] + 1;
    endif;
    if fresh[p] & chain[p] < COUNT_MAX then
      chain[p] := chain[p] + 1;
    endif;
    chain_at_swap[p] := chain[p];
  endfor;
end;

-- A restart in the latch clock counts after the latch, so it sets the flag
-- that the latch has just cleared.
procedure apply_restarts(restarting: array [port_t] of boolean;
                         unflagged: array [port_t] of boolean; latched: boolean;
                         coef_clear: boolean);
begin
  for p: port_t do
    if restarting[p] then
      if !(LATCH_CLEAR_WINS & latched) & !unflagged[p] then
        restart[p] := true;
      endif;
      chain[p] := 0;
      if !isundefined(fresh[p]) then
        fresh[p] := false;
      endif;
      if latched then
        latch_restart := true;
      endif;
    endif;
    if coef_clear then
      update_count[p] := 0;
      chain_at_swap[p] := 0;
    endif;
  endfor;
end;

startstate "power on"
begin
  clear_pipe();
  undefine store;
  undefine store_bank;
  symbol_down := false;
  for p: port_t do
    active[p] := 0;
    swap_request[p] := false;
    port_up[p] := true;
    pending_request[p] := false;
  endfor;
  version := 0;
  valid := false;
  shadow := EMPTY;
  hold := false;
  undefine restart;
  undefine update_count;
  undefine latched_restart;
  undefine merge;
  undefine deep;
  undefine chain;
  undefine chain_at_swap;
  undefine change_count;
  undefine changes;
  set_decided := false;
  late_decided := false;
  for p: port_t do
    change[p] := false;
    late_change[p] := false;
  endfor;
  if COUNT_RUN then
    for p: port_t do
      restart[p] := true;
      update_count[p] := 0;
      chain[p] := 0;
      chain_at_swap[p] := 0;
      change_count[p] := 0;
      changes[p] := 0;
    endfor;
  endif;
  run := FREE;
  undefine run_count;
  set_done_seen := false;
  clear_den();
  undefine coef;
  for p: port_t do for q: src_t do
    coef[p][0][q] := 0;
  endfor; endfor;
  rst := RUNNING;
  pending_pipe := false;
  pending_run := false;
  pending_den := false;
  undefine assert_edge;
  host := H_IDLE;
  undefine host_held;
  undefine host_edge;
  undefine host_version;
  undefine host_bank;
  undefine host_resp;
  undefine host_data;
  undefine host_swaps;
  undefine run_taint;
  undefine set_taint;
  swap_due := false;
  just_swapped := false;
  undefine build_version;
  undefine fresh;
  undefine decided;
  latch_restart := false;
  clear_on_change := false;
end;

-- CORE CLOCK EDGE
-- One rule computes every synchronous update from the state before the edge.
-- The denoiser's progress, the arrival of a symbol after idle, the kind of
-- a starting symbol and a COEF_CLEAR write are free choices.
ruleset advance: boolean; arrive: boolean; kind: kind_t; coef_clear: boolean;
        stop: boolean; silence: boolean; found: boolean do
rule "clock edge"
  (kind = K_OTHER | phase = GAP3 | (SHORT_GAP & phase = GAP2))
  & (!arrive | (phase = IDLE & rst = RUNNING))
  & (!advance | den != DEN_IDLE)
  & (advance | den != DEN_WRITE | !COUNT_RUN | den_resp = 0)
  & (rst != ASSERTING | !assert_edge)
  & (!coef_clear | (COUNT_RUN & rst = RUNNING))
  & (!stop | (COUNT_RUN & rst = RUNNING & phase = GAP1))
  & (!silence | (COUNT_RUN & rst = RUNNING & phase = IDLE))
  & (!found | (deciding() & sums_kept() & deep[CHANGE_PORT]))
==>
var
  was_phase: phase_t;
  was_request: array [port_t] of boolean;
  was_shadow: shadow_t;
  was_hold: boolean;
  was_run: run_t;
  was_den: denoise_t;
  was_active: array [port_t] of bank_t;
  was_version: version_t;
  was_valid: boolean;
  was_restart: array [port_t] of boolean;
  was_count: array [port_t] of update_t;
  was_done: boolean;
  was_busy: boolean;
  was_decided: boolean;
  was_change: array [port_t] of boolean;
  was_late_decided: boolean;
  was_late_change: array [port_t] of boolean;
  stored: boolean;
  decide: boolean;
  restarting: array [port_t] of boolean;
  unflagged: array [port_t] of boolean;
  swapped: boolean;
  latched: boolean;
  entry: store_t;
  landing: store_t;
  p: port_t;
  q: src_t;
begin
  was_phase := phase;
  was_request := swap_request;
  was_shadow := shadow;
  was_hold := hold;
  was_run := run;
  was_den := den;
  was_active := active;
  was_version := version;
  was_valid := valid;
  was_restart := restart;
  was_count := update_count;
  was_done := set_done_seen;
  was_busy := store_busy();
  was_decided := set_decided;
  was_change := change;
  was_late_decided := late_decided;
  was_late_change := late_change;
  decide := deciding();
  just_swapped := false;
  latch_restart := false;
  clear_on_change := false;
  latched := false;
  undefine entry;
  if rst = ASSERTING then
    assert_edge := true;
  endif;
  if host = H_HOLD_WAIT then
    host_edge := true;
  endif;

  -- restarts in this clock
  -- The core reset restarts in every clock in which it is asserted. The tag
  -- is taken at the end of the model's symbol, where the run rule reads it,
  -- and only port 0 drops in the count run.
  for r: port_t do
    restarting[r] := COUNT_RUN
                     & (coef_clear | silence | rst != RUNNING | (phase = TONE2 & symbol_down & r = 0)
                        | was_change[r]);
    unflagged[r] := SILENCE_UNFLAGGED & silence
                    & !(coef_clear | rst != RUNNING | (phase = TONE2 & symbol_down & r = 0)
                        | was_change[r]);
  endfor;

  -- swap register
  swapped := false;
  for r: port_t do
    if was_request[r] then
      assert !in_symbol() "swap inside a symbol";
      active[r] := 1 - active[r];
      swapped := true;
    endif;
  endfor;
  if swapped then
    version := (version + 1) % NVERSION;
    valid := true;
    shadow := EMPTY;
    forget_shadow();
    undefine set_taint;
    swap_due := false;
    just_swapped := true;
    if (host = H_DATA | host = H_CHECK) & host_swaps < NVERSION then
      host_swaps := host_swaps + 1;
    endif;
    if COUNT_RUN then
      count_swap(was_restart);
    endif;
  endif;

  -- swap request, sampled from the gap
  for r: port_t do
    swap_request[r] := was_shadow = READY & !was_hold & in_gap() & !swapped
                       & (rst = RUNNING | rst = ASSERTING);
    if ASYNC_SWAP_REQUEST & rst = ASSERTING & !pending_request[r] then
      swap_request[r] := false;
    endif;
  endfor;
  if was_shadow = READY & !was_hold & in_gap() & rst = RUNNING & !swapped then
    swap_due := true;
  endif;

  -- subtractor sequence
  switch was_phase
  case IDLE:
    if arrive then phase := GAP2; endif;
  case GAP1:
    if stop then
      phase := IDLE;
    else
      phase := GAP2;
    endif;
  case GAP2:
    if SHORT_GAP then
      start_symbol(kind, was_active, was_version, was_valid);
    else
      phase := GAP3;
    endif;
  case GAP3:
    start_symbol(kind, was_active, was_version, was_valid);
  case TONE0:
    phase := TONE1;
  case TONE1:
    phase := TONE2;
  case TONE2:
    clear_pipe();
    phase := GAP1;
    if run = ACCUMULATE then
      if symbol_down & !TRAIN_ANY_PORTS then
        discard_run();
      elsif run_count = TRAIN_LEN - 1 then
        run := DONE;
        undefine run_count;
      else
        run_count := run_count + 1;
      endif;
    endif;
    symbol_down := !all_up();
  endswitch;

  -- set stored, decision and READY
  -- The decision of the set is taken in the clock of set_stored. The ghost
  -- chain drops the set there, so the swap of a changed set must count 0.
  stored := was_done & !was_busy;
  if stored then
    set_done_seen := false;
  endif;
  if decide then
    assert !found
           | (forall i: stage_t do isundefined(store[i].resp) endforall & whole_shadow())
      "change decided before the set was stored and summed";
    decided := true;
    if found then
      chain[CHANGE_PORT] := 0;
      fresh[CHANGE_PORT] := false;
    endif;
  endif;

  -- The host run takes READY from set_stored, as the variant does.
  if DECISION_AFTER_READY | !COUNT_RUN then
    if stored then
      shadow := READY;
    endif;
    set_decided := was_late_decided & !held_run();
    late_decided := decide & COUNT_RUN;
    for r: port_t do
      change[r] := was_late_change[r] & !held_run();
      late_change[r] := decide & found & r = CHANGE_PORT;
    endfor;
  else
    if was_decided & was_shadow = WRITING then
      shadow := READY;
    endif;
    set_decided := decide;
    for r: port_t do
      change[r] := decide & found & r = CHANGE_PORT;
    endfor;
  endif;

  -- denoiser start and latch
  if was_den = DEN_IDLE & was_run = DONE & was_shadow = EMPTY & !held_den() then
    den := DEN_READ;
    den_taint := run_taint;
    shadow := WRITING;
    store_bank := was_active[0];
    build_version := (version + 1) % NVERSION;
    decided := false;
    for r: port_t do
      if COUNT_RUN then
        merge[r] := !was_restart[r] & was_count[r] >= 1;
        deep[r] := !was_restart[r] & was_count[r] >= DEEP_COUNT & r = CHANGE_PORT;
        assert !merge[r] | (chain[r] >= 1 & whole_active(r))
          "set averaged onto a restarted or broken set";
        latched_restart[r] := was_restart[r];
        restart[r] := false;
        fresh[r] := true;
      else
        merge[r] := false;
        deep[r] := false;
      endif;
    endfor;
    latched := true;

  -- denoiser read
  elsif advance & was_den = DEN_READ then
    run := FREE;
    undefine run_count;
    undefine run_taint;
    den := DEN_WRITE;
    den_resp := 0;

  -- denoiser writes
  -- A response is marked as being written from its write on the bus until
  -- its store lands.
  elsif advance & was_den = DEN_WRITE then
    p := resp_port(den_resp);
    q := den_resp % NSRC;
    assert shadow = WRITING "denoiser writes a set that is not WRITING";
    if merge[p] then
      assert active_word_ok(p, q) "averaging read a word outside the active set";
    endif;
    coef[p][1 - store_bank][q] := NVERSION;
    if !held_pipe() then
      entry.resp := den_resp;
    endif;
    if den_resp = NPORT * NSRC - 1 then
      if EARLY_SET_DONE then
        shadow := READY;
      elsif !held_run() then
        set_done_seen := true;
      endif;
      set_taint := den_taint;
      clear_den();
    else
      den_resp := den_resp + 1;
    endif;
  endif;

  -- store pipeline and sum stage
  landing := store[NSTORE - 1];
  for j: stage_t do
    if j < NSTAGE - 1 then
      store[NSTAGE - 1 - j] := store[NSTAGE - 2 - j];
    endif;
  endfor;
  store[0] := entry;
  if !isundefined(landing.resp) then
    p := resp_port(landing.resp);
    q := landing.resp % NSRC;
    coef[p][1 - store_bank][q] := build_version;
  endif;

  -- synchronous clear
  if rst = HELD then
    if shadow != EMPTY then
      shadow := EMPTY;
      forget_shadow();
      undefine set_taint;
    endif;
    for r: port_t do
      swap_request[r] := false;
    endfor;
    if HOLD_IN_RESET then
      hold := false;
    endif;
    swap_due := false;
    rst := CLEARED;
  endif;

  -- restart flags and counts
  if COUNT_RUN then
    apply_restarts(restarting, unflagged, latched, coef_clear);
  endif;

  -- change counts
  -- The ghost counts a decision when the flop that feeds the count loads,
  -- after any clear in that clock, so a clear in the counting clock wins.
  if COUNT_RUN then
    for r: port_t do
      if was_change[r] & coef_clear then
        clear_on_change := true;
      endif;
      if coef_clear then
        change_count[r] := 0;
        changes[r] := 0;
      elsif was_change[r] & change_count[r] < CHANGE_MAX then
        change_count[r] := change_count[r] + 1;
      endif;
      if change[r] & changes[r] < CHANGE_MAX then
        changes[r] := changes[r] + 1;
      endif;
    endfor;
  endif;

  forget_build();
end;
endruleset;

-- PORTS
ruleset p: port_t do
rule "port drops"
  port_up[p] & (p = 0 | !COUNT_RUN)
==>
begin
  port_up[p] := false;
  symbol_down := true;
  if run = ACCUMULATE then
    run_taint := true;
  endif;
end;

rule "port returns"
  !port_up[p]
==>
begin
  port_up[p] := true;
end;
endruleset;

-- CORE RESET
-- The assertion reaches each async group at its own time, and at most one
-- clock edge falls in between. The synchronous clear follows on a later edge.
procedure reach_pipeline();
begin
  clear_pipe();
  undefine store;
  pending_pipe := false;
  leave_assert();
end;

procedure reach_run();
begin
  run := FREE;
  undefine run_count;
  undefine run_taint;
  set_done_seen := false;
  pending_run := false;
  leave_assert();
end;

procedure reach_den();
begin
  clear_den();
  pending_den := false;
  leave_assert();
end;

rule "reset asserts"
  rst = RUNNING
==>
begin
  rst := ASSERTING;
  assert_edge := false;
  pending_pipe := true;
  pending_run := true;
  pending_den := true;
  for p: port_t do
    pending_request[p] := ASYNC_SWAP_REQUEST;
  endfor;
  -- every group at once in the live run
  if LIVE_RUN then
    reach_pipeline();
    reach_run();
    reach_den();
  endif;
end;

rule "reset reaches pipeline"
  rst = ASSERTING & pending_pipe
==>
begin
  reach_pipeline();
end;

rule "reset reaches training run"
  rst = ASSERTING & pending_run
==>
begin
  reach_run();
end;

rule "reset reaches denoiser"
  rst = ASSERTING & pending_den
==>
begin
  reach_den();
end;

ruleset p: port_t do
rule "reset reaches swap request"
  rst = ASSERTING & pending_request[p]
==>
begin
  swap_request[p] := false;
  pending_request[p] := false;
  leave_assert();
end;
endruleset;

rule "reset releases"
  rst = CLEARED
==>
begin
  rst := RUNNING;
  symbol_down := !all_up();
end;

-- HOST READBACK
-- Register accesses are retried while the core is in reset, so every host
-- rule waits for RUNNING.
rule "host reads version"
  !COUNT_RUN & rst = RUNNING & host = H_IDLE
==>
begin
  host := H_DATA;
  host_held := false;
  host_version := version;
  host_bank := active[0];
  host_resp := 0;
  host_swaps := 0;
end;

rule "host sets hold"
  !COUNT_RUN & rst = RUNNING & host = H_IDLE
==>
begin
  hold := true;
  host := H_HOLD_WAIT;
  host_held := true;
  host_edge := false;
end;

-- A HOLD write is acknowledged only after one core edge, so a swap already
-- requested has taken place before the host reads the version.
rule "hold write acknowledged"
  rst = RUNNING & host = H_HOLD_WAIT & host_edge
==>
begin
  host := H_VERSION;
  undefine host_edge;
end;

rule "host reads version under hold"
  rst = RUNNING & host = H_VERSION
==>
begin
  host := H_DATA;
  host_version := version;
  host_bank := active[0];
  host_resp := 0;
  host_swaps := 0;
end;

rule "host reads response"
  rst = RUNNING & host = H_DATA
==>
var p: port_t;
begin
  p := resp_port(host_resp);
  if isundefined(coef[p][host_bank][host_resp % NSRC]) then
    host_data[host_resp] := NVERSION;
  else
    host_data[host_resp] := coef[p][host_bank][host_resp % NSRC];
  endif;
  if host_resp = NPORT * NSRC - 1 then
    host := H_CHECK;
    undefine host_resp;
  else
    host_resp := host_resp + 1;
  endif;
end;

rule "host reads version again"
  rst = RUNNING & host = H_CHECK
==>
begin
  if host_held then
    assert host_swaps = 0 "swap under hold";
  endif;

  -- The version is 16 bits in the design, so equal versions with a wrap in
  -- between would need 65,536 swaps during one read. The model skips that.
  if version = host_version & valid & host_swaps < NVERSION then
    assert forall r: resp_t do host_data[r] = host_version endforall
      "host read a mixed set with equal versions";
  endif;
  if host_held then
    hold := false;
  endif;
  host := H_IDLE;
  undefine host_held;
  undefine host_version;
  undefine host_bank;
  undefine host_data;
  undefine host_swaps;
end;

-- HOLD IN THE COUNT RUN
rule "host writes hold"
  COUNT_RUN & !LIVE_RUN & rst = RUNNING
==>
begin
  hold := !hold;
end;

-- PROPERTIES
invariant "one bank select for every port"
  forall p: port_t do forall r: port_t do active[p] = active[r] endforall endforall;

invariant "active bank holds the current set"
  valid -> forall p: port_t do forall q: src_t do
    coef[p][active[p]][q] = version endforall endforall;

invariant "subtractor reads one whole set through its symbol"
  (in_symbol() & sub_valid) -> forall p: port_t do forall q: src_t do
    coef[p][sub_bank[p]][q] = sub_version endforall endforall;

invariant "subtractor bank never being written"
  (in_symbol() & (den = DEN_WRITE | store_busy())) ->
    forall p: port_t do sub_bank[p] = active[p] endforall;

invariant "no READY set from a run with a port down"
  shadow = READY -> !set_taint;

invariant "update count follows the restarts"
  COUNT_RUN -> forall p: port_t do update_count[p] = chain_at_swap[p] endforall;

invariant "change count follows the decisions"
  COUNT_RUN -> forall p: port_t do
    (change[p] & change_count[p] < CHANGE_MAX ? change_count[p] + 1 : change_count[p])
      = changes[p] endforall;

invariant "READY only after the decision of its set"
  shadow = READY -> (!isundefined(decided) & decided);

-- The full count run leaves liveness to the host run and the live run,
-- because the single-threaded liveness pass would not finish in time over
-- its states.
liveness "a swap can always follow"
  (COUNT_RUN & !LIVE_RUN) | just_swapped;

liveness "port 0 can always reach s_p >= 2 again"
  !LIVE_RUN | (!isundefined(deep[CHANGE_PORT]) & deep[CHANGE_PORT]);

cover "a swap takes place" just_swapped;
cover "a port drops during a run" run = ACCUMULATE & !all_up();
cover "core reset with a READY set" (rst = ASSERTING | (LIVE_RUN & rst = HELD)) & shadow = READY;
cover "core reset with a store in flight" LIVE_RUN | (rst = ASSERTING & store_busy());

-- Each configuration takes the covers of the other as hit.
cover "host completes a read under hold"
  COUNT_RUN | (host = H_CHECK & host_held);
cover "swap while a host read is open"
  COUNT_RUN | (host = H_CHECK & !host_held & version != host_version);
cover "a set is averaged"
  !COUNT_RUN | (shadow = WRITING & merge[1]);
cover "count saturates"
  !COUNT_RUN | update_count[0] = COUNT_MAX;
cover "restart on the latch clock"
  !COUNT_RUN | latch_restart;
cover "swap after a restart since the latch"
  !COUNT_RUN | (just_swapped & update_count[0] = 0);
cover "core reset under HOLD with a READY set"
  !COUNT_RUN | LIVE_RUN | (rst = HELD & hold & shadow = READY);
cover "silence restart with a READY set held"
  !COUNT_RUN | LIVE_RUN | (phase = IDLE & rst = RUNNING & hold & shadow = READY & restart[1]);
cover "a change restarts a port"
  !COUNT_RUN | change[CHANGE_PORT];
cover "swap of a changed set"
  !COUNT_RUN | (just_swapped & update_count[CHANGE_PORT] = 0 & changes[CHANGE_PORT] >= 1);
cover "COEF_CLEAR in the clock of a change"
  !COUNT_RUN | clear_on_change;
cover "a change is counted"
  !COUNT_RUN | change_count[CHANGE_PORT] = CHANGE_MAX;
