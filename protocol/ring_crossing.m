-- Ring station crossing

const
  -- Reset scheme of the crossing.
  -- 0: ring half from ring_rst_n and the ring's copy of rst_n, core half from
  --    rst_n and ring_rst_n synchronized into clk (the design)
  -- 1: both halves from rst_n and ring_rst_n synchronized into each domain
  -- 2: each half from its own domain's reset only
  SCHEME : 0;

  -- Assertion of the crossing's reset synchronizers, into clk for the core
  -- half and into ring_clk for the ring's copy of rst_n.
  -- true: at an edge of their own clock, as they release (the design)
  -- false: at once, so that each flop that one of them resets sees the
  --    assertion at the first or at the second edge after it, on its own
  CORE_SYNC_AT_EDGE : true;
  RING_SYNC_AT_EDGE : true;

  TAGS : 4;

  -- Shortest resets, counted in edges of each clock while low.
  -- Every reset of the specification's length spans many clk edges.
  RING_RESET_EDGES : 2;
  CORE_RESET_EDGES : 3;
  CLK_RESET_EDGES : 3;

  -- Least clk edges from a fall of ring_rst_n to the ring_clk edge that
  -- samples it, and from a fall of rst_n to the second ring_clk edge after it.
  -- The 5 ns input budget of ring_rst_n and the 10 ns ring_clk period leave
  -- at least four and nine.
  RING_RESET_LEAD : 1;
  CORE_RESET_LEAD : 3;

type
  tag_t : 0..TAGS-1;
  tag_count_t : 0..TAGS;
  status_t : 0..3;
  step_t : 0..8;
  request_state_t : enum { unused, waiting, completed, refused, abandoned };
  slot_t : enum { slot_empty, slot_other, slot_request };
  reset_kind_t : enum { ring_alone, core_alone };

  -- Flops that a crossing reset synchronizer resets or steers
  core_flop_t : enum { core_req_meta, core_req_sync, core_read_wait, core_ack_toggle };
  ring_flop_t : enum { ring_req_toggle, ring_ack_meta, ring_ack_sync, ring_pending, ring_waiting, ring_answer };

  -- How the core carries out a held request: finish at the same edge (status
  -- operations and writes), or at the next edge (descriptor reads)
  core_action_t : enum { action_finish, action_read };

var
  -- reset inputs
  rst_n : boolean;
  ring_rst_n : boolean;
  core_low_edges : 0..CORE_RESET_EDGES;
  ring_low_edges : 0..RING_RESET_EDGES;
  core_low_clk_edges : 0..CLK_RESET_EDGES;
  ring_low_clk_edges : 0..CLK_RESET_EDGES;

  -- ring half
  ring_core_meta : boolean;
  ring_core_sync : boolean;
  ring_arriving : boolean;
  ring_reached : array [ring_flop_t] of boolean;
  req_toggle : boolean;
  req_tag : tag_t;
  ack_meta : boolean;
  ack_sync : boolean;
  pending : boolean;
  response_valid : boolean;
  response_tag : tag_t;
  response_status : status_t;
  answer_valid : boolean;
  answer_tag : tag_t;
  answer_status : status_t;
  slot_free : boolean;

  -- core half
  core_meta : boolean;
  core_sync : boolean;
  core_arriving : boolean;
  core_reached : array [core_flop_t] of boolean;
  req_meta : boolean;
  req_sync : boolean;
  busy : boolean;
  core_tag : tag_t;
  ack_toggle : boolean;
  done_tag : tag_t;

  -- ring master
  next_tag : tag_count_t;
  request_state : array [tag_t] of request_state_t;
  carried_out : array [tag_t] of boolean;

  -- first reset to fall, the crossing step and the accesses before it
  reset_kind : reset_kind_t;
  reset_step : step_t;
  reset_accesses : 0..3;

  -- no reset falls from here on
  quiet : boolean;

function completed_count() : 0..3;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if request_state[t] = completed then
      n := n + 1;
    end;
  end;
  if n > 3 then
    return 3;
  end;
  return n;
end;

-- Place of the current request in the crossing
function crossing_step() : step_t;
begin
  if response_valid then
    return 8;
  elsif !pending then
    return 0;
  elsif req_toggle != req_meta then
    return 1;
  elsif req_meta != req_sync then
    return 2;
  elsif busy then
    return 4;
  elsif req_sync != ack_toggle then
    return 3;
  elsif ack_toggle != ack_meta then
    return 5;
  elsif ack_meta != ack_sync then
    return 6;
  end;
  return 7;
end;

-- The ring's copy of rst_n as one flop of the ring half sees it
function ring_core_live(flop : ring_flop_t) : boolean;
begin
  if SCHEME = 2 then
    return true;
  end;
  if ring_arriving then
    return !ring_reached[flop];
  end;
  return ring_core_sync;
end;

-- The core half's reset as one of its flops sees it
function core_reset_seen(flop : core_flop_t) : boolean;
begin
  if core_arriving then
    return core_reached[flop];
  end;
  return !core_sync;
end;

procedure note_reset(kind : reset_kind_t);
begin
  if rst_n & ring_rst_n then
    reset_kind := kind;
    reset_step := crossing_step();
    reset_accesses := completed_count();
  end;
end;

-- Deliver a response to the ring master
procedure deliver(t : tag_t; status : status_t);
begin
  if request_state[t] = abandoned then
    error "stale response after a ring reset";
  end;
  if request_state[t] != waiting then
    error "second response for one request";
  end;
  if status = 0 then
    if !carried_out[t] then
      error "status 0 for a request that was not carried out";
    end;
    request_state[t] := completed;
  else
    if (status = 1 | status = 3) & carried_out[t] then
      error "refused request was carried out";
    end;
    request_state[t] := refused;
  end;
end;

procedure answer(t : tag_t; status : status_t);
begin
  answer_valid := true;
  answer_tag := t;
  answer_status := status;
end;

procedure reset_ring_crossing();
begin
  req_toggle := false;
  ack_meta := false;
  ack_sync := false;
end;

-- Assert a synchronizer at once, as the earlier design did
procedure assert_core_sync();
begin
  if core_sync then
    core_arriving := true;
    for flop : core_flop_t do
      core_reached[flop] := false;
    end;
  end;
  core_meta := false;
  core_sync := false;
end;

procedure assert_ring_sync();
begin
  if ring_core_sync then
    ring_arriving := true;
    for flop : ring_flop_t do
      ring_reached[flop] := false;
    end;
  end;
  ring_core_meta := false;
  ring_core_sync := false;
end;

startstate "power-up"
begin
  rst_n := false;
  ring_rst_n := false;
  core_low_edges := 0;
  ring_low_edges := 0;
  core_low_clk_edges := 0;
  ring_low_clk_edges := 0;

  ring_core_meta := false;
  ring_core_sync := false;
  ring_arriving := false;
  undefine ring_reached;
  reset_ring_crossing();
  undefine req_tag;
  pending := false;
  response_valid := false;
  undefine response_tag;
  undefine response_status;
  answer_valid := false;
  undefine answer_tag;
  undefine answer_status;
  slot_free := false;

  core_meta := false;
  core_sync := false;
  core_arriving := false;
  undefine core_reached;
  req_meta := false;
  req_sync := false;
  busy := false;
  undefine core_tag;
  ack_toggle := false;
  undefine done_tag;

  next_tag := 0;
  for t : tag_t do
    request_state[t] := unused;
    carried_out[t] := false;
  end;
  undefine reset_kind;
  undefine reset_step;
  undefine reset_accesses;
  quiet := false;
end;

-- Reset inputs

rule "rst_n falls"
  rst_n & !quiet
==>
begin
  note_reset(core_alone);
  rst_n := false;
  core_low_edges := 0;
  core_low_clk_edges := 0;

  -- assert the synchronizers at once in the earlier design
  if !CORE_SYNC_AT_EDGE then
    assert_core_sync();
  end;
  if !RING_SYNC_AT_EDGE & SCHEME != 2 then
    assert_ring_sync();
  end;
end;

rule "rst_n rises"
  !rst_n & core_low_edges = CORE_RESET_EDGES
  & core_low_clk_edges = CLK_RESET_EDGES
==>
begin
  rst_n := true;
  undefine core_low_edges;
  undefine core_low_clk_edges;
  if ring_rst_n then
    undefine reset_kind;
    undefine reset_step;
    undefine reset_accesses;
  end;
end;

rule "ring_rst_n falls"
  ring_rst_n & !quiet
==>
begin
  note_reset(ring_alone);
  ring_rst_n := false;
  ring_low_edges := 0;
  ring_low_clk_edges := 0;

  -- assert the synchronizers at once in the earlier design
  if !CORE_SYNC_AT_EDGE & SCHEME != 2 then
    assert_core_sync();
  end;
  if !RING_SYNC_AT_EDGE & SCHEME = 1 then
    assert_ring_sync();
  end;
end;

rule "ring_rst_n rises"
  !ring_rst_n & ring_low_edges = RING_RESET_EDGES
  & ring_low_clk_edges = CLK_RESET_EDGES
==>
begin
  ring_rst_n := true;
  undefine ring_low_edges;
  undefine ring_low_clk_edges;
  if rst_n then
    undefine reset_kind;
    undefine reset_step;
    undefine reset_accesses;
  end;
end;

rule "resets stop"
  rst_n & ring_rst_n & !quiet
==>
begin
  quiet := true;
end;

-- Arrival of an assertion at once, one flop at a time before the next edge

ruleset flop : core_flop_t do
rule "core reset reaches a flop"
  core_arriving & !core_reached[flop]
==>
begin
  core_reached[flop] := true;
end;
end;

ruleset flop : ring_flop_t do
rule "ring copy of rst_n reaches a flop"
  ring_arriving & !ring_reached[flop]
==>
begin
  ring_reached[flop] := true;
end;
end;

-- Ring clock edge, with the packet that arrives in this slot

ruleset slot : slot_t; known : boolean do
rule "ring_clk edge"
  (!ring_rst_n & ring_low_edges = 0 -> ring_low_clk_edges >= RING_RESET_LEAD)
  & (!rst_n & core_low_edges > 0 -> core_low_clk_edges >= CORE_RESET_LEAD)
  & (slot = slot_request -> next_tag < TAGS & ring_rst_n)
  & (slot != slot_request -> known)
==>
var
  live_toggle : boolean;
  live_ack_meta : boolean;
  live_ack_sync : boolean;
  live_pending : boolean;
  live_waiting : boolean;
  live_answer : boolean;
  acknowledged : boolean;
  station_busy : boolean;
  sync_input : boolean;
  t : tag_t;
begin
  -- see the core reset, each flop on its own while an assertion at once arrives
  live_toggle := ring_core_live(ring_req_toggle);
  live_ack_meta := ring_core_live(ring_ack_meta);
  live_ack_sync := ring_core_live(ring_ack_sync);
  live_pending := ring_core_live(ring_pending);
  live_waiting := ring_core_live(ring_waiting);
  live_answer := ring_core_live(ring_answer);
  ring_arriving := false;
  undefine ring_reached;
  acknowledged := ack_sync = req_toggle;

  -- count reset length
  if !rst_n & core_low_edges < CORE_RESET_EDGES then
    core_low_edges := core_low_edges + 1;
  end;
  if !ring_rst_n & ring_low_edges < RING_RESET_EDGES then
    ring_low_edges := ring_low_edges + 1;
  end;

  -- step the core reset synchronizer
  if SCHEME = 1 then
    sync_input := rst_n & ring_rst_n;
  else
    sync_input := rst_n;
  end;
  if SCHEME != 2 then
    ring_core_sync := ring_core_meta;
    ring_core_meta := sync_input;
  end;

  if !ring_rst_n then
    -- reset the station, drop the packet
    slot_free := false;
    answer_valid := false;
    undefine answer_tag;
    undefine answer_status;
    if SCHEME != 1 then
      pending := false;
      response_valid := false;
      undefine response_tag;
      undefine response_status;
    end;
    for i : tag_t do
      if request_state[i] = waiting then
        request_state[i] := abandoned;
      end;
    end;
  end;

  if ring_rst_n then
    -- send into a free slot
    if slot_free then
      if answer_valid then
        deliver(answer_tag, answer_status);
      elsif response_valid then
        deliver(response_tag, response_status);
        response_valid := false;
        undefine response_tag;
        undefine response_status;
      end;
    end;
    answer_valid := false;
    undefine answer_tag;
    undefine answer_status;
  end;
  station_busy := pending | response_valid;

  -- end the request in progress
  if SCHEME = 1 & !live_waiting then
    -- drop the response with the crossing
    response_valid := false;
    undefine response_tag;
    undefine response_status;
  elsif ring_rst_n & pending then
    if SCHEME = 0 & !live_waiting then
      -- answer it with status 2 while the core is in reset
      response_valid := true;
      response_tag := req_tag;
      response_status := 2;
    elsif acknowledged then
      -- take the response
      if isundefined(done_tag) then
        error "response toggle with no response data";
      end;
      if done_tag != req_tag then
        error "response data of another request";
      end;
      response_valid := true;
      response_tag := done_tag;
      response_status := 0;
    end;
  elsif ring_rst_n & !acknowledged & (SCHEME = 2 | ring_core_sync) then
    error "response toggle with no request pending";
  end;
  if !live_pending | (ring_rst_n & acknowledged) then
    pending := false;
  end;

  -- reset the crossing with the station or while the core is in reset
  if !live_ack_sync | (SCHEME != 1 & !ring_rst_n) then
    ack_sync := false;
  else
    ack_sync := ack_meta;
  end;
  if !live_ack_meta | (SCHEME != 1 & !ring_rst_n) then
    ack_meta := false;
  else
    ack_meta := ack_toggle;
  end;
  if !live_toggle | (SCHEME != 1 & !ring_rst_n) then
    req_toggle := false;
  end;

  if ring_rst_n then
    slot_free := slot != slot_other;

    -- answer or accept a request
    if slot = slot_request then
      t := next_tag;
      next_tag := next_tag + 1;
      request_state[t] := waiting;
      if !live_answer then
        answer(t, 2);
      elsif station_busy then
        answer(t, 1);
      elsif !known then
        answer(t, 3);
      end;
      if live_toggle & !station_busy & known then
        req_tag := t;
        req_toggle := !req_toggle;
      end;
      if live_pending & !station_busy & known then
        pending := true;
      end;
    end;
  end;
end;
end;

-- Core clock edge

ruleset action : core_action_t do
rule "clk edge"
  -- choose a read only where a request is taken
  action = action_finish | (req_sync != ack_toggle & !busy)
==>
var
  reset_req_meta : boolean;
  reset_req_sync : boolean;
  reset_read_wait : boolean;
  reset_ack_toggle : boolean;
  active : boolean;
  finish : boolean;
  combined : boolean;
  t : tag_t;
begin
  -- see the reset, each flop on its own while an assertion at once arrives
  reset_req_meta := core_reset_seen(core_req_meta);
  reset_req_sync := core_reset_seen(core_req_sync);
  reset_read_wait := core_reset_seen(core_read_wait);
  reset_ack_toggle := core_reset_seen(core_ack_toggle);
  core_arriving := false;
  undefine core_reached;
  active := req_sync != ack_toggle;
  finish := false;

  -- count reset length
  if !rst_n & core_low_clk_edges < CLK_RESET_EDGES then
    core_low_clk_edges := core_low_clk_edges + 1;
  end;
  if !ring_rst_n & ring_low_clk_edges < CLK_RESET_EDGES then
    ring_low_clk_edges := ring_low_clk_edges + 1;
  end;
  if SCHEME = 2 then
    combined := rst_n;
  else
    combined := rst_n & ring_rst_n;
  end;
  core_sync := core_meta;
  core_meta := combined;

  -- Carry out the held request while the toggles differ, in reset too, because
  -- the table request and the error clear follow the toggles alone
  if busy then
    if !active then
      error "request toggle while the core is busy";
    end;
    finish := true;
  elsif active then
    if isundefined(req_tag) then
      error "request toggle with no request data";
    end;
    t := req_tag;
    if carried_out[t] then
      error "request carried out twice";
    end;
    if request_state[t] != waiting & request_state[t] != abandoned then
      error "request carried out after its response";
    end;
    carried_out[t] := true;
    core_tag := t;
    finish := action = action_finish;
  end;

  -- load the response, toggle the acknowledge
  if finish then
    done_tag := core_tag;
  end;
  if reset_ack_toggle then
    ack_toggle := false;
  elsif finish then
    ack_toggle := !ack_toggle;
  end;
  if !reset_read_wait & !busy & active & action = action_read then
    busy := true;
  else
    busy := false;
    undefine core_tag;
  end;

  -- step the request synchronizer
  if reset_req_sync then
    req_sync := false;
  else
    req_sync := req_meta;
  end;
  if reset_req_meta then
    req_meta := false;
  else
    req_meta := req_toggle;
  end;
end;
end;

-- A reset case that a cover asks for
function reset_case(kind : reset_kind_t; step : step_t) : boolean;
begin
  if isundefined(reset_kind) then
    return false;
  end;
  if kind = ring_alone & (ring_rst_n | !rst_n) then
    return false;
  end;
  if kind = core_alone & (rst_n | !ring_rst_n) then
    return false;
  end;
  return reset_kind = kind & reset_step = step;
end;

function both_resets(step : step_t) : boolean;
begin
  if isundefined(reset_step) then
    return false;
  end;
  return !rst_n & !ring_rst_n & reset_step = step;
end;

-- Properties

invariant "one request in progress"
  !(pending & response_valid);

invariant "every waiting request is held by the station"
  forall t : tag_t do
    request_state[t] = waiting
    -> (pending & !isundefined(req_tag) & req_tag = t)
       | (response_valid & response_tag = t)
       | (answer_valid & answer_tag = t)
  end;

-- Once the resets stop, every request is answered
liveness "no deadlock"
  quiet & forall t : tag_t do request_state[t] != waiting end;

-- Cases of reset alone after completed accesses
cover "ring reset alone after one access"
  reset_case(ring_alone, 0) & reset_accesses = 1;
cover "ring reset alone after two accesses"
  reset_case(ring_alone, 0) & reset_accesses = 2;
cover "ring reset alone after three accesses"
  reset_case(ring_alone, 0) & reset_accesses = 3;
cover "core reset alone after one access"
  reset_case(core_alone, 0) & reset_accesses = 1;
cover "core reset alone after two accesses"
  reset_case(core_alone, 0) & reset_accesses = 2;
cover "core reset alone after three accesses"
  reset_case(core_alone, 0) & reset_accesses = 3;

-- Cases of reset in each step of a crossing
cover "ring reset alone, request in ring toggle"
  reset_case(ring_alone, 1);
cover "ring reset alone, request in first clk flop"
  reset_case(ring_alone, 2);
cover "ring reset alone, request in second clk flop"
  reset_case(ring_alone, 3);
cover "ring reset alone, core busy"
  reset_case(ring_alone, 4);
cover "ring reset alone, response in core toggle"
  reset_case(ring_alone, 5);
cover "ring reset alone, response in first ring flop"
  reset_case(ring_alone, 6);
cover "ring reset alone, response in second ring flop"
  reset_case(ring_alone, 7);
cover "ring reset alone, response held for a slot"
  reset_case(ring_alone, 8);
cover "core reset alone, request in ring toggle"
  reset_case(core_alone, 1);
cover "core reset alone, request in first clk flop"
  reset_case(core_alone, 2);
cover "core reset alone, request in second clk flop"
  reset_case(core_alone, 3);
cover "core reset alone, core busy"
  reset_case(core_alone, 4);
cover "core reset alone, response in core toggle"
  reset_case(core_alone, 5);
cover "core reset alone, response in first ring flop"
  reset_case(core_alone, 6);
cover "core reset alone, response in second ring flop"
  reset_case(core_alone, 7);
cover "core reset alone, response held for a slot"
  reset_case(core_alone, 8);
cover "both resets, request in first clk flop"
  both_resets(2);
cover "both resets, core busy"
  both_resets(4);
cover "both resets, response in second ring flop"
  both_resets(7);
cover "status 2 for a request in progress"
  exists t : tag_t do request_state[t] = refused & carried_out[t] end;
