-- one column of the top, cycle by cycle

const
  SLOTS: 2;
  NODES: 2;
  SKID: 2;
  QUEUE: 1;
  MOST_STRADDLES: 2;

  LOADED_SLOTS: 1;

  -- a waiting load holds younger nodes of every slot, as the ordering rules state;
  -- false holds only those of its own slot
  LOAD_HOLDS_ALL: true;

  -- variants that must fail
  COUNT_AT_ACCEPT: false;
  HOLD_ALL_MATCHING: false;

type
  slot_t: 0..SLOTS-1;
  id_t: 0..NODES-1;
  gen_t: 0..3;
  straddle_t: 0..MOST_STRADDLES;
  wait_t: 0..SKID;
  count_t: 0..NODES;
  skid_t: 0..SKID;
  queue_count_t: 0..QUEUE;

  ray_item_t: record
    config: boolean;
    slot: slot_t;
    value: boolean;
  end;

  waiting_node_t: record
    id: id_t;
    slot: slot_t;
    straddles: straddle_t;
    wait: wait_t;
  end;

  stamped_node_t: record
    id: id_t;
    slot: slot_t;
    gen: gen_t;
    enable: boolean;
    straddles: straddle_t;
  end;

  entry_t: record
    id: id_t;
    slot: slot_t;
    gen: gen_t;
    last: boolean;
  end;

  ray_action_t: 0..LOADED_SLOTS+2;
  node_action_t: 0..SLOTS*(MOST_STRADDLES+1);

  result_t: record
    id: id_t;
    slot: slot_t;
    gen: gen_t;
    enable: boolean;
  end;

var
  -- ray input
  ray_skid: array [0..SKID-1] of ray_item_t;
  ray_count: skid_t;
  replay_enable: boolean;
  gen: array [slot_t] of gen_t;
  count: array [slot_t] of array [gen_t] of count_t;

  -- node input and dispatch
  node_skid: array [0..SKID-1] of waiting_node_t;
  node_count: skid_t;
  dispatch_valid: boolean;
  dispatch: waiting_node_t;
  dispatch_gen: gen_t;
  dispatch_enable: boolean;

  -- ray write register, which also writes the mirror
  write_valid: boolean;
  write_slot: slot_t;
  write_gen: gen_t;
  mirror_pending: boolean;
  mirror_slot: slot_t;
  mirror_gen: gen_t;

  -- tiles, one slot each
  tile_ray: array [slot_t] of gen_t;
  tile_in_valid: array [slot_t] of boolean;
  tile_in: array [slot_t] of stamped_node_t;
  tile_second: array [slot_t] of boolean;
  tile_out_valid: array [slot_t] of boolean;
  tile_out: array [slot_t] of stamped_node_t;
  tile_left: array [slot_t] of straddle_t;
  fifo_valid: array [slot_t] of boolean;
  fifo: array [slot_t] of result_t;
  turn: slot_t;

  -- straddle path and replay
  grant_valid: boolean;
  grant: slot_t;
  chain_valid: boolean;
  chain: entry_t;
  queue: array [0..QUEUE-1] of entry_t;
  queue_count: queue_count_t;
  held_valid: boolean;
  held_done: boolean;
  held: result_t;

  -- result port
  port_valid: boolean;
  port: result_t;

  -- what each accepted node must be tested against
  in_flight: array [id_t] of boolean;
  expect_gen: array [id_t] of gen_t;
  expect_enable: array [id_t] of boolean;
  port_gen: array [slot_t] of gen_t;
  port_enable: boolean;
  node_slot: array [id_t] of slot_t;
  dispatched: array [id_t] of boolean;

function dispatched_count(slot: slot_t; gen: gen_t): count_t;
var
  total: count_t;
begin
  total := 0;
  for i: id_t do
    if in_flight[i] & dispatched[i] & node_slot[i] = slot & expect_gen[i] = gen then
      total := total + 1;
    end;
  end;
  return total;
end;

function next_gen(g: gen_t): gen_t;
begin
  return (g + 1) % 4;
end;

-- a waiting ray item that a node must not pass
function blocks(item: ray_item_t; slot: slot_t): boolean;
begin
  return item.config | item.slot = slot | LOAD_HOLDS_ALL;
end;

function held_by_ray(n: waiting_node_t): boolean;
begin
  if HOLD_ALL_MATCHING then
    for i: 0..SKID-1 do
      if i < ray_count & blocks(ray_skid[i], n.slot) then
        return true;
      end;
    end;
    return false;
  end;
  for i: 0..SKID-1 do
    if i < n.wait & blocks(ray_skid[i], n.slot) then
      return true;
    end;
  end;
  return false;
end;

-- a node in the dispatch register is stamped already, so only the skid buffer counts
function older_node_waits(item: ray_item_t): boolean;
begin
  for i: 0..SKID-1 do
    if i < node_count & node_skid[i].wait = 0 & blocks(item, node_skid[i].slot) then
      return true;
    end;
  end;
  return false;
end;

procedure release_waits();
begin
  for i: 0..SKID-1 do
    if i < node_count & node_skid[i].wait > 0 then
      node_skid[i].wait := node_skid[i].wait - 1;
    end;
  end;
  if dispatch_valid & dispatch.wait > 0 then
    dispatch.wait := dispatch.wait - 1;
  end;
end;

procedure pop_ray();
begin
  for i: 0..SKID-2 do
    ray_skid[i] := ray_skid[i + 1];
  end;
  undefine ray_skid[SKID-1];
  ray_count := ray_count - 1;
end;

procedure pop_node();
begin
  for i: 0..SKID-2 do
    node_skid[i] := node_skid[i + 1];
  end;
  undefine node_skid[SKID-1];
  node_count := node_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE-1 do
    if i < QUEUE-1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

procedure raise_count(slot: slot_t; gen: gen_t);
begin
  assert count[slot][gen] < NODES "in-flight count overflows";
  count[slot][gen] := count[slot][gen] + 1;
end;

procedure take_result(r: result_t);
begin
  port_valid := true;
  port := r;
end;

procedure take_fifo(t: slot_t);
begin
  take_result(fifo[t]);
  fifo_valid[t] := false;
  undefine fifo[t];
  turn := 1 - t;
end;

-- one gclk cycle, updated from the result port back so that a register emptied in a cycle
-- can be filled in the same cycle
procedure cycle(ray_action: ray_action_t; node_action: node_action_t; result_ready: boolean);
var
  ray_ready: boolean;
  node_ready: boolean;
  mirror_read: boolean;
  popped: boolean;
  e: entry_t;
  r: result_t;
  n: waiting_node_t;
  s: stamped_node_t;
  free_id: 0..NODES;
  item: ray_item_t;
begin
  ray_ready := ray_count < SKID;
  node_ready := node_count < SKID;
  mirror_read := false;
  popped := false;

  -- result port
  if port_valid & result_ready then
    assert in_flight[port.id] "result for a node not in flight";
    assert port.gen = expect_gen[port.id] "result from the wrong generation";
    assert port.enable = expect_enable[port.id] "result under the wrong replay_enable";
    assert count[port.slot][port.gen] > 0 "in-flight count underflows";
    count[port.slot][port.gen] := count[port.slot][port.gen] - 1;
    in_flight[port.id] := false;
    dispatched[port.id] := false;
    undefine node_slot[port.id];
    undefine expect_gen[port.id];
    undefine expect_enable[port.id];
    port_valid := false;
    undefine port;
  end;

  -- result merge, re-test ahead of the tiles, which take turns
  if !port_valid then
    if held_done then
      take_result(held);
      held_valid := false;
      held_done := false;
      undefine held;
    elsif fifo_valid[turn] then
      take_fifo(turn);
    elsif fifo_valid[1 - turn] then
      take_fifo(1 - turn);
    end;
  end;

  -- re-test, one entry a cycle
  if !held_done & queue_count > 0 then
    e := queue[0];
    pop_queue();
    popped := true;
    mirror_read := true;
    assert e.gen = expect_gen[e.id] "re-test reads another ray";
    assert !(mirror_pending & mirror_slot = e.slot & mirror_gen = e.gen)
      "re-test reads a mirror entry before its write";
    if held_valid then
      assert held.id = e.id "entry of another node while merging";
    else
      held_valid := true;
      held.id := e.id;
      held.slot := e.slot;
      held.gen := e.gen;
      held.enable := true;
    end;
    if e.last then
      held_done := true;
    end;
  end;

  -- the mirror takes the pending write in a cycle without a re-test read
  if mirror_pending & !mirror_read then
    mirror_pending := false;
    undefine mirror_slot;
    undefine mirror_gen;
  end;

  -- queue push waits for a cycle without pop
  if chain_valid & !popped & queue_count < QUEUE then
    queue[queue_count] := chain;
    queue_count := queue_count + 1;
    chain_valid := false;
    undefine chain;
  end;

  -- column straddle merge, grant held to the last flag
  if !chain_valid then
    if !grant_valid then
      for t: slot_t do
        if !grant_valid & tile_out_valid[t] & tile_left[t] > 0 then
          grant_valid := true;
          grant := t;
        end;
      end;
    end;
    if grant_valid then
      assert tile_out_valid[grant] & tile_left[grant] > 0 "granted tile has no entry";
      chain_valid := true;
      chain.id := tile_out[grant].id;
      chain.slot := tile_out[grant].slot;
      chain.gen := tile_out[grant].gen;
      chain.last := tile_left[grant] = 1;
      tile_left[grant] := tile_left[grant] - 1;
      if chain.last then
        tile_out_valid[grant] := false;
        undefine tile_out[grant];
        grant_valid := false;
        undefine grant;
      end;
    end;
  end;

  -- tile output and input stages
  for t: slot_t do
    if tile_out_valid[t] & tile_left[t] = 0 & !fifo_valid[t] then
      fifo_valid[t] := true;
      fifo[t].id := tile_out[t].id;
      fifo[t].slot := tile_out[t].slot;
      fifo[t].gen := tile_out[t].gen;
      fifo[t].enable := tile_out[t].enable;
      tile_out_valid[t] := false;
      undefine tile_out[t];
    end;
    if tile_in_valid[t] then
      if !tile_second[t] then
        tile_second[t] := true;
      elsif !tile_out_valid[t] then
        tile_out_valid[t] := true;
        tile_out[t] := tile_in[t];
        tile_left[t] := (tile_in[t].enable ? tile_in[t].straddles : 0);
        tile_in_valid[t] := false;
        tile_second[t] := false;
        undefine tile_in[t];
      end;
    end;
  end;

  -- The ray write waits while an older node of its slot is in the dispatch register. A
  -- node that enters the tile in the same cycle as the write sees the new ray.
  if write_valid & !tile_in_valid[write_slot]
     & !(dispatch_valid & dispatch.slot = write_slot & dispatch_gen != write_gen) then
    tile_ray[write_slot] := write_gen;
    write_valid := false;
    undefine write_slot;
    undefine write_gen;
  end;

  -- dispatch register into a free tile
  if dispatch_valid & !tile_in_valid[dispatch.slot] & !held_by_ray(dispatch) then
    s.id := dispatch.id;
    s.slot := dispatch.slot;
    s.gen := dispatch_gen;
    s.enable := dispatch_enable;
    s.straddles := dispatch.straddles;
    assert tile_ray[s.slot] = expect_gen[s.id] "tile tests another ray";
    tile_in_valid[s.slot] := true;
    tile_in[s.slot] := s;
    dispatch_valid := false;
    undefine dispatch;
    undefine dispatch_gen;
    undefine dispatch_enable;
  end;

  -- node skid buffer to dispatch register, stamping generation and replay_enable
  if node_count > 0 & !dispatch_valid & !held_by_ray(node_skid[0]) then
    dispatch_valid := true;
    dispatch := node_skid[0];
    dispatch_gen := gen[dispatch.slot];
    dispatch_enable := replay_enable;
    assert dispatch_gen = expect_gen[dispatch.id] "node stamped with another generation";
    if !COUNT_AT_ACCEPT then
      raise_count(dispatch.slot, dispatch_gen);
    end;
    dispatched[dispatch.id] := true;
    pop_node();
  end;

  -- apply the oldest ray item once older nodes have dispatched
  if ray_count > 0 then
    item := ray_skid[0];
    if !older_node_waits(item) then
      if item.config then
        replay_enable := item.value;
        pop_ray();
        release_waits();
      elsif count[item.slot][next_gen(gen[item.slot])] = 0 & !write_valid & !mirror_pending then
        gen[item.slot] := next_gen(gen[item.slot]);
        for i: id_t do
          assert !(in_flight[i] & dispatched[i] & node_slot[i] = item.slot & expect_gen[i] = gen[item.slot])
            "mirror entry rewritten while a node of its generation is in flight";
        end;
        write_valid := true;
        write_slot := item.slot;
        write_gen := gen[item.slot];
        mirror_pending := true;
        mirror_slot := item.slot;
        mirror_gen := gen[item.slot];
        pop_ray();
        release_waits();
      end;
    end;
  end;

  -- the ray channel is taken first, because a load accepted with a node applies to it
  if ray_ready & ray_action > 0 then
    undefine item;
    item.config := ray_action > LOADED_SLOTS;
    if item.config then
      item.slot := 0;
      item.value := ray_action = LOADED_SLOTS + 2;
      port_enable := item.value;
    else
      item.slot := ray_action - 1;
      item.value := false;
      port_gen[item.slot] := next_gen(port_gen[item.slot]);
    end;
    ray_skid[ray_count] := item;
    ray_count := ray_count + 1;
  end;

  free_id := NODES;
  for i: id_t do
    if free_id = NODES & !in_flight[i] then
      free_id := i;
    end;
  end;
  if node_ready & node_action > 0 & free_id < NODES then
    n.id := free_id;
    n.slot := (node_action - 1) / (MOST_STRADDLES + 1);
    n.straddles := (node_action - 1) % (MOST_STRADDLES + 1);
    n.wait := ray_count;
    node_skid[node_count] := n;
    node_count := node_count + 1;
    in_flight[free_id] := true;
    node_slot[free_id] := n.slot;
    expect_gen[free_id] := port_gen[n.slot];
    expect_enable[free_id] := port_enable;
    if COUNT_AT_ACCEPT then
      raise_count(n.slot, port_gen[n.slot]);
    end;
  end;
end;

startstate
begin
  undefine ray_skid;
  undefine node_skid;
  undefine dispatch;
  undefine dispatch_gen;
  undefine dispatch_enable;
  undefine write_slot;
  undefine write_gen;
  undefine mirror_slot;
  undefine mirror_gen;
  write_valid := false;
  mirror_pending := false;
  turn := 0;
  undefine tile_in;
  undefine tile_out;
  undefine fifo;
  undefine grant;
  undefine chain;
  undefine queue;
  undefine held;
  undefine port;
  undefine expect_gen;
  undefine expect_enable;
  ray_count := 0;
  node_count := 0;
  replay_enable := true;
  port_enable := true;
  dispatch_valid := false;
  grant_valid := false;
  chain_valid := false;
  queue_count := 0;
  held_valid := false;
  held_done := false;
  port_valid := false;
  for t: slot_t do
    gen[t] := 0;
    port_gen[t] := 0;
    tile_ray[t] := 0;
    tile_in_valid[t] := false;
    tile_second[t] := false;
    tile_out_valid[t] := false;
    tile_left[t] := 0;
    fifo_valid[t] := false;
    for g: gen_t do
      count[t][g] := 0;
    end;
  end;
  undefine node_slot;
  for i: id_t do
    in_flight[i] := false;
    dispatched[i] := false;
  end;
end;

-- ray action: none, a load of a loaded slot, replay off, replay on
-- node action: none, or slot and straddling children
ruleset ray_action: ray_action_t; node_action: node_action_t; result_ready: boolean do
  rule "cycle"
    (ray_action = 0 | ray_count < SKID)
    & (node_action = 0 | node_count < SKID & exists i: id_t do !in_flight[i] endexists)
    & (!result_ready | port_valid)
  ==>
  begin
    cycle(ray_action, node_action, result_ready);
  end;
end;

-- every accepted node is somewhere until its result leaves
invariant "in-flight nodes are held somewhere"
  forall i: id_t do
    in_flight[i] ->
      (exists k: 0..SKID-1 do k < node_count & node_skid[k].id = i endexists)
      | (dispatch_valid & dispatch.id = i)
      | (exists t: slot_t do
           (tile_in_valid[t] & tile_in[t].id = i) | (tile_out_valid[t] & tile_out[t].id = i)
           | (fifo_valid[t] & fifo[t].id = i) endexists)
      | (chain_valid & chain.id = i)
      | (exists k: 0..QUEUE-1 do k < queue_count & queue[k].id = i endexists)
      | (held_valid & held.id = i)
      | (port_valid & port.id = i)
  endforall;

invariant "counts match the dispatched nodes"
  COUNT_AT_ACCEPT |
  forall t: slot_t do forall g: gen_t do
    count[t][g] = dispatched_count(t, g)
  endforall endforall;

-- situations that the run must reach
cover "load waits for an old generation"
  ray_count > 0 & !ray_skid[0].config & count[ray_skid[0].slot][next_gen(gen[ray_skid[0].slot])] > 0;

cover "younger node held behind a waiting load"
  node_count > 0 & node_skid[0].wait > 0 & ray_count > 0 & blocks(ray_skid[0], node_skid[0].slot);

cover "configuration packet waits for an older node"
  ray_count > 0 & ray_skid[0].config & older_node_waits(ray_skid[0]);

cover "straddle entries of both tiles at once"
  tile_out_valid[0] & tile_left[0] > 0 & tile_out_valid[1] & tile_left[1] > 0;

cover "queue full while the chain waits"
  queue_count = QUEUE & chain_valid;

cover "complete re-test result waits for the port"
  held_done & port_valid;

cover "ray write waits for an older node in the dispatch register"
  write_valid & dispatch_valid & dispatch.slot = write_slot & dispatch_gen != write_gen;

cover "load waits for the ray write register"
  ray_count > 0 & !ray_skid[0].config & (write_valid | mirror_pending);

liveness "every node and ray item can drain"
  ray_count = 0 & forall i: id_t do !in_flight[i] endforall;
