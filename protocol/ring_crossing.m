-- Ring station crossing

const
  -- Reset scheme of the crossing.
  -- 0: ring half from ring_rst_n and the ring's copy of rst_n, core half from
  --    rst_n and ring_rst_n synchronized into clk (the design)
  -- 1: both halves from rst_n and ring_rst_n synchronized into each domain
  -- 2: each half from its own domain's reset only
  SCHEME : 0;

  TAGS : 5;

  -- Shortest resets, counted in edges of each clock while low.
  -- Every reset of the specification's length spans many clk edges.
  RING_RESET_EDGES : 2;
  CORE_RESET_EDGES : 1;
  CLK_RESET_EDGES : 1;

type
  tag_t : 0..TAGS-1;
  tag_count_t : 0..TAGS;
  status_t : 0..3;
  step_t : 0..8;
  request_state_t : enum { unused, waiting, completed, refused, abandoned };
  slot_t : enum { slot_empty, slot_other, slot_request };
  reset_kind_t : enum { ring_alone, core_alone };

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
  req_toggle : boolean;
  req_tag : tag_t;
  ack_meta : boolean;
  ack_sync : boolean;
  ack_seen : boolean;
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
  req_meta : boolean;
  req_sync : boolean;
  req_seen : boolean;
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
  elsif req_sync != req_seen then
    return 3;
  elsif busy then
    return 4;
  elsif ack_toggle != ack_meta then
    return 5;
  elsif ack_meta != ack_sync then
    return 6;
  elsif ack_sync != ack_seen then
    return 7;
  end;
  return 0;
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
  ack_seen := false;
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
  req_meta := false;
  req_sync := false;
  req_seen := false;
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

  -- assert the synchronizers at once
  core_meta := false;
  core_sync := false;
  if SCHEME != 2 then
    ring_core_meta := false;
    ring_core_sync := false;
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
  if SCHEME != 2 then
    core_meta := false;
    core_sync := false;
  end;
  if SCHEME = 1 then
    ring_core_meta := false;
    ring_core_sync := false;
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

-- Ring clock edge, with the packet that arrives in this slot

ruleset slot : slot_t; known : boolean do
rule "ring_clk edge"
  (slot = slot_request -> next_tag < TAGS & ring_rst_n)
  & (slot != slot_request -> known)
==>
var
  core_in_reset : boolean;
  sync_input : boolean;
  t : tag_t;
begin
  core_in_reset := !ring_core_sync;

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
      reset_ring_crossing();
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

  if SCHEME != 2 & core_in_reset then
    -- reset the crossing while the core is in reset
    reset_ring_crossing();
    if SCHEME = 0 & pending then
      response_valid := true;
      response_tag := req_tag;
      response_status := 2;
    end;
    pending := false;
    if SCHEME = 1 then
      response_valid := false;
      undefine response_tag;
      undefine response_status;
    end;
  elsif ring_rst_n then
    -- take a response
    if ack_sync != ack_seen then
      if !pending then
        error "response toggle with no request pending";
      end;
      if isundefined(done_tag) then
        error "response toggle with no response data";
      end;
      if done_tag != req_tag then
        error "response data of another request";
      end;
      response_valid := true;
      response_tag := done_tag;
      response_status := 0;
      pending := false;
      ack_seen := ack_sync;
    end;
    ack_sync := ack_meta;
    ack_meta := ack_toggle;
  end;

  if ring_rst_n then
    slot_free := slot != slot_other;

    -- answer or accept a request
    if slot = slot_request then
      t := next_tag;
      next_tag := next_tag + 1;
      request_state[t] := waiting;
      if SCHEME != 2 & core_in_reset then
        answer(t, 2);
      elsif pending | response_valid then
        answer(t, 1);
      elsif !known then
        answer(t, 3);
      else
        req_tag := t;
        req_toggle := !req_toggle;
        pending := true;
      end;
    end;
  end;
end;
end;

-- Core clock edge

rule "clk edge"
  true
==>
var
  in_reset : boolean;
  combined : boolean;
  t : tag_t;
begin
  in_reset := !core_sync;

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

  if in_reset then
    req_meta := false;
    req_sync := false;
    req_seen := false;
    busy := false;
    undefine core_tag;
    ack_toggle := false;
  else
    if busy then
      -- finish the access and toggle the response
      if req_sync != req_seen then
        error "request toggle while the core is busy";
      end;
      done_tag := core_tag;
      ack_toggle := !ack_toggle;
      busy := false;
      undefine core_tag;
    elsif req_sync != req_seen then
      -- take the held request and carry it out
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
      busy := true;
      req_seen := req_sync;
    end;
    req_sync := req_meta;
    req_meta := req_toggle;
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
    -> (pending & req_tag = t)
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
