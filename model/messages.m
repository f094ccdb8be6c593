-- units of one column exchanging messages, with any delay between them

const
  SLOTS: 2;
  NODES: 2;
  DEPTH: 2;
  MOST_STRADDLES: 2;

  -- a waiting load holds younger nodes of every slot, as the ordering rules state;
  -- false holds only those of its own slot
  LOAD_HOLDS_ALL: true;

  -- variant that must fail: a merge that gives up its grant after every entry
  HOLD_GRANT: true;

type
  slot_t: 0..SLOTS-1;
  id_t: 0..NODES-1;
  gen_t: 0..3;
  version_t: 0..7;
  straddle_t: 0..MOST_STRADDLES;
  depth_t: 0..DEPTH;
  wait_t: 0..DEPTH;
  count_t: 0..NODES;

  kind_t: enum { load, config, node, write, result, entry };

  message_t: record
    kind: kind_t;
    id: id_t;
    slot: slot_t;
    gen: gen_t;
    value: boolean;
    straddles: straddle_t;
    wait: wait_t;
    last: boolean;
    version: version_t;
  end;

  channel_t: record
    size: depth_t;
    item: array [0..DEPTH-1] of message_t;
  end;

  merge_t: enum { free, held };
  replay_t: enum { idle, merging, done };

var
  ray_channel: channel_t;
  node_channel: channel_t;
  tile_channel: array [slot_t] of channel_t;
  straddle_channel: array [slot_t] of channel_t;
  queue: channel_t;
  result_channel: channel_t;

  replay_enable: boolean;
  version: version_t;
  count: array [slot_t] of array [gen_t] of count_t;
  mirror: array [gen_t] of version_t;
  mirror_pending: boolean;
  mirror_version: version_t;
  tile_version: version_t;

  tile_left: array [slot_t] of straddle_t;
  tile_node: array [slot_t] of message_t;
  merge: merge_t;
  grant: slot_t;
  replay: replay_t;
  replay_node: message_t;

  in_flight: array [id_t] of boolean;
  expect_gen: array [id_t] of gen_t;
  expect_version: array [id_t] of version_t;
  expect_enable: array [id_t] of boolean;
  port_version: version_t;
  port_enable: boolean;

procedure push(var c: channel_t; m: message_t);
begin
  assert c.size < DEPTH "channel overflows";
  c.item[c.size] := m;
  c.size := c.size + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..DEPTH-2 do
    c.item[i] := c.item[i + 1];
  end;
  undefine c.item[DEPTH-1];
  c.size := c.size - 1;
end;

function blocks(item: message_t; slot: slot_t): boolean;
begin
  return item.kind = config | item.slot = slot | LOAD_HOLDS_ALL;
end;

-- traversal side

ruleset slot: slot_t; straddles: straddle_t; i: id_t do
  rule "node accepted"
    !in_flight[i] & node_channel.size < DEPTH
    & forall j: id_t do j < i -> in_flight[j] endforall
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := node;
    m.id := i;
    m.slot := slot;
    m.straddles := straddles;
    m.wait := ray_channel.size;
    push(node_channel, m);
    in_flight[i] := true;
    expect_gen[i] := (slot = 0 ? port_version % 4 : 0);
    expect_version[i] := (slot = 0 ? port_version : 0);
    expect_enable[i] := port_enable;
  end;
end;

ruleset value: boolean do
  rule "configuration accepted"
    ray_channel.size < DEPTH
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := config;
    m.slot := 0;
    m.value := value;
    push(ray_channel, m);
    port_enable := value;
  end;
end;

rule "load accepted"
  ray_channel.size < DEPTH
==>
var m: message_t;
begin
  undefine m;
  m.kind := load;
  m.slot := 0;
  push(ray_channel, m);
  port_version := (port_version + 1) % 8;
end;

-- column dispatch

rule "node dispatched"
  node_channel.size > 0
  & !exists k: 0..DEPTH-1 do
      k < node_channel.item[0].wait & blocks(ray_channel.item[k], node_channel.item[0].slot)
    endexists
  & tile_channel[node_channel.item[0].slot].size < DEPTH
==>
var m: message_t;
begin
  m := node_channel.item[0];
  pop(node_channel);
  m.gen := (m.slot = 0 ? version % 4 : 0);
  m.value := replay_enable;
  m.wait := 0;
  assert count[m.slot][m.gen] < NODES "in-flight count overflows";
  count[m.slot][m.gen] := count[m.slot][m.gen] + 1;
  push(tile_channel[m.slot], m);
end;

function older_node_waits(): boolean;
begin
  return exists k: 0..DEPTH-1 do
    k < node_channel.size & node_channel.item[k].wait = 0
    & blocks(ray_channel.item[0], node_channel.item[k].slot)
  endexists;
end;

procedure release_waits();
begin
  pop(ray_channel);
  for k: 0..DEPTH-1 do
    if k < node_channel.size & node_channel.item[k].wait > 0 then
      node_channel.item[k].wait := node_channel.item[k].wait - 1;
    end;
  end;
end;

rule "configuration applied"
  ray_channel.size > 0 & ray_channel.item[0].kind = config & !older_node_waits()
==>
begin
  replay_enable := ray_channel.item[0].value;
  release_waits();
end;

-- The ray write register also writes the mirror, in a later cycle without a re-test read,
-- and the next load waits for it.
rule "load applied"
  ray_channel.size > 0 & ray_channel.item[0].kind = load & !older_node_waits()
  & count[0][(version + 1) % 4] = 0 & tile_channel[0].size < DEPTH & !mirror_pending
==>
var m: message_t;
begin
  m := ray_channel.item[0];
  version := (version + 1) % 8;
  mirror_pending := true;
  mirror_version := version;
  m.kind := write;
  m.version := version;
  push(tile_channel[0], m);
  release_waits();
end;

rule "mirror takes write"
  mirror_pending
==>
begin
  mirror[mirror_version % 4] := mirror_version;
  mirror_pending := false;
  undefine mirror_version;
end;

-- tiles

ruleset t: slot_t do
  rule "tile takes input"
    tile_channel[t].size > 0 & tile_left[t] = 0
  ==>
  var m: message_t;
  begin
    m := tile_channel[t].item[0];
    switch m.kind
    case write:
      assert t = 0 "ray write to a tile without loads";
      tile_version := m.version;
      pop(tile_channel[t]);
    case node:
      assert t != 0 | tile_version = expect_version[m.id] "tile tests another ray";
      if m.value & m.straddles > 0 then
        tile_node[t] := m;
        tile_left[t] := m.straddles;
        pop(tile_channel[t]);
      elsif result_channel.size < DEPTH then
        m.kind := result;
        push(result_channel, m);
        pop(tile_channel[t]);
      end;
    else
      error "tile receives a message it does not expect";
    end;
  end;

  rule "tile sends straddle entry"
    tile_left[t] > 0 & straddle_channel[t].size < DEPTH
  ==>
  var m: message_t;
  begin
    m := tile_node[t];
    m.kind := entry;
    m.last := tile_left[t] = 1;
    push(straddle_channel[t], m);
    tile_left[t] := tile_left[t] - 1;
    if tile_left[t] = 0 then
      undefine tile_node[t];
    end;
  end;

  rule "merge forwards entry"
    straddle_channel[t].size > 0 & queue.size < DEPTH & (merge = free | grant = t | !HOLD_GRANT)
  ==>
  var m: message_t;
  begin
    m := straddle_channel[t].item[0];
    pop(straddle_channel[t]);
    push(queue, m);
    if m.last then
      merge := free;
      undefine grant;
    else
      merge := held;
      grant := t;
    end;
  end;
end;

-- re-test and result port

-- A node needs many cycles from its tile to the re-test, and the pending mirror write waits
-- one at most, so the re-test never reads the entry of a pending write.
rule "re-test takes entry"
  queue.size > 0 & replay != done
  & !(mirror_pending & queue.item[0].slot = 0 & queue.item[0].gen = mirror_version % 4)
==>
var m: message_t;
begin
  m := queue.item[0];
  pop(queue);
  if m.kind != entry then
    error "queue carries a message that is not an entry";
  end;
  assert m.slot != 0 | mirror[m.gen] = expect_version[m.id] "re-test reads another ray";
  switch replay
  case idle:
    replay_node := m;
  case merging:
    if replay_node.id != m.id then
      error "entry of another node while merging";
    end;
  end;
  replay := (m.last ? done : merging);
end;

rule "re-test sends result"
  replay = done & result_channel.size < DEPTH
==>
var m: message_t;
begin
  m := replay_node;
  m.kind := result;
  m.last := false;
  push(result_channel, m);
  replay := idle;
  undefine replay_node;
end;

rule "result leaves port"
  result_channel.size > 0
==>
var m: message_t;
begin
  m := result_channel.item[0];
  pop(result_channel);
  if m.kind != result | !in_flight[m.id] then
    error "result for a node not in flight";
  end;
  assert m.gen = expect_gen[m.id] "result from the wrong generation";
  assert m.value = expect_enable[m.id] "result under the wrong replay_enable";
  assert count[m.slot][m.gen] > 0 "in-flight count underflows";
  count[m.slot][m.gen] := count[m.slot][m.gen] - 1;
  in_flight[m.id] := false;
  undefine expect_gen[m.id];
  undefine expect_version[m.id];
  undefine expect_enable[m.id];
end;

startstate
begin
  undefine ray_channel;
  undefine node_channel;
  undefine tile_channel;
  undefine straddle_channel;
  undefine queue;
  undefine result_channel;
  ray_channel.size := 0;
  node_channel.size := 0;
  queue.size := 0;
  result_channel.size := 0;
  for t: slot_t do
    tile_channel[t].size := 0;
    straddle_channel[t].size := 0;
    tile_left[t] := 0;
    for g: gen_t do
      count[t][g] := 0;
    end;
  end;
  undefine tile_node;
  undefine mirror;
  undefine grant;
  undefine replay_node;
  undefine expect_gen;
  undefine expect_version;
  undefine expect_enable;
  mirror[0] := 0;
  mirror_pending := false;
  undefine mirror_version;
  version := 0;
  tile_version := 0;
  port_version := 0;
  replay_enable := true;
  port_enable := true;
  merge := free;
  replay := idle;
  for i: id_t do
    in_flight[i] := false;
  end;
end;

-- situations that the run must reach
cover "load waits for an old generation"
  ray_channel.size > 0 & ray_channel.item[0].kind = load & count[0][(version + 1) % 4] > 0;

cover "younger node held behind a waiting load"
  node_channel.size > 0 & node_channel.item[0].wait > 0 & ray_channel.item[0].kind = load
  & node_channel.item[0].slot = 0;

cover "entries of both tiles wait while the merge is held"
  merge = held & straddle_channel[0].size > 0 & straddle_channel[1].size > 0;

cover "re-test merges while the next entry waits"
  replay = merging & queue.size > 0;

cover "mirror entry reused by the fifth ray of a slot"
  version = 4;

liveness "every node and ray item can drain"
  ray_channel.size = 0 & forall i: id_t do !in_flight[i] endforall;
