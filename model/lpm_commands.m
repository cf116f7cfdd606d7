const
  PIPELINES: 2;
  SLOTS: 2;
  LAUNCH_DEPTH: 2;
  PIPE_DEPTH: 2;
  RETURN_DEPTH: 3;
  MIGRATION_READS: 2;
  ROUTE_VERSIONS: 3;
  DEFAULT_VERSIONS: 2;
  CORE_RESETS: 2;
  -- release 1.2 flips once the last write is launched and holds a selector write under migration
  OLD_FLIP_RULE: false;

type
  pipeline_t: 0..PIPELINES-1;
  slot_t: 0..SLOTS-1;
  subtrie_t: enum {A, B};
  route_t: 0..ROUTE_VERSIONS-1;
  default_t: 0..DEFAULT_VERSIONS-1;
  mask_t: array [pipeline_t] of boolean;

  entry_t: record
    owner: pipeline_t;
    replica_valid: boolean;
    replica: pipeline_t;
    root_valid: boolean;
    root: slot_t;
    default_version: default_t;
  end;

  word_t: record
    used: boolean;
    subtrie: subtrie_t;
    version: route_t;
  end;

  kind_t: enum {KEY, NODE_READ, NODE_WRITE};
  requester_t: enum {HOST, MIGRATION};

  operation_t: record
    kind: kind_t;
    subtrie: subtrie_t;
    root_valid: boolean;
    slot: slot_t;
    oldest: route_t;
    before_write: boolean;
    replica: boolean;
    requester: requester_t;
    word: word_t;
  end;

  return_t: record
    requester: requester_t;
    word: word_t;
    uncorrectable: boolean;
  end;

  launch_queue_t: record
    count: 0..LAUNCH_DEPTH;
    item: array [0..LAUNCH_DEPTH-1] of operation_t;
  end;

  pipe_queue_t: record
    count: 0..PIPE_DEPTH;
    item: array [0..PIPE_DEPTH-1] of operation_t;
  end;

  return_queue_t: record
    count: 0..RETURN_DEPTH;
    item: array [0..RETURN_DEPTH-1] of return_t;
  end;

  slot_use_t: enum {FREE, HOLDS_A, HOLDS_B};
  host_step_t: enum {HOST_IDLE, MOVE_SELECTOR, INSTALL_NODE, INSTALL_SELECTOR, INSTALL_DONE};
  phase_t: enum {COPY, CHECK, CHECKED, FLIP};
  migration_record_t: enum {NOT_STARTED, STARTED, LOST};
  replica_check_t: enum {NO_CHECK, CHECK_ENTRY, CLEARING};

var
  selector: array [subtrie_t] of entry_t;
  node: array [pipeline_t] of array [slot_t] of word_t;

  launch: array [pipeline_t] of launch_queue_t;
  pipe: array [pipeline_t] of pipe_queue_t;
  returns: array [pipeline_t] of return_queue_t;

  selector_command: record
    active: boolean;
    applied: boolean;
    subtrie: subtrie_t;
    entry: entry_t;
  end;

  node_command: record
    active: boolean;
    write: boolean;
    subtrie: subtrie_t;
    slot: slot_t;
    mask: mask_t;
    to_launch: mask_t;
    word: word_t;
    read_pipeline: pipeline_t;
    read_launched: boolean;
  end;

  migration: record
    active: boolean;
    phase: phase_t;
    subtrie: subtrie_t;
    source: pipeline_t;
    target: pipeline_t;
    to_read: array [slot_t] of boolean;
    outstanding: 0..MIGRATION_READS;
    read_slot: array [0..MIGRATION_READS-1] of slot_t;
    writes: 0..MIGRATION_READS;
    write_slot: array [0..MIGRATION_READS-1] of slot_t;
    write_word: array [0..MIGRATION_READS-1] of word_t;
    wrote: boolean;
    last_slot: slot_t;
    flip_entry: entry_t;
    stopped: boolean;
  end;
  status_stopped: boolean;
  status_flipped: boolean;
  status_refused: boolean;
  resets_left: 0..CORE_RESETS;

  view: array [subtrie_t] of entry_t;
  view_slot: array [slot_t] of slot_use_t;
  view_stale: boolean;
  host_step: host_step_t;
  route_version: route_t;
  default_version: default_t;
  moves_left: 0..1;
  migrations_left: 0..1;
  last_migration: record
    state: migration_record_t;
    subtrie: subtrie_t;
    target: pipeline_t;
  end;
  replica_check: replica_check_t;
  reads_left: 0..1;
  errors_left: 0..1;

  -- writes whose completion the host has not received
  node_intent: record
    pending: boolean;
    subtrie: subtrie_t;
    slot: slot_t;
    version: route_t;
  end;
  selector_intent: record
    pending: boolean;
    subtrie: subtrie_t;
    set_root: boolean;
    root: slot_t;
    default_version: default_t;
  end;

  settled_route: array [subtrie_t] of route_t;
  settled_default: array [subtrie_t] of default_t;

function holders(entry: entry_t): mask_t;
var mask: mask_t;
begin
  for p: pipeline_t do
    mask[p] := (p = entry.owner) | (entry.replica_valid & p = entry.replica);
  end;
  return mask;
end;

function holds(entry: entry_t; p: pipeline_t): boolean;
begin
  return p = entry.owner | (entry.replica_valid & p = entry.replica);
end;

function in_flight(kind: kind_t; requester: requester_t): boolean;
begin
  for p: pipeline_t do
    for i := 0 to PIPE_DEPTH-1 do
      if i < pipe[p].count then
        if pipe[p].item[i].kind = kind & pipe[p].item[i].requester = requester then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

function writes_in_flight(): boolean;
begin
  return in_flight(NODE_WRITE, HOST) | in_flight(NODE_WRITE, MIGRATION);
end;

function under_migration(subtrie: subtrie_t): boolean;
begin
  return migration.active & subtrie = migration.subtrie;
end;

function copy_done(): boolean;
begin
  return (forall n: slot_t do !migration.to_read[n] end) &
         migration.outstanding = 0 & migration.writes = 0;
end;

function node_idle(): boolean;
begin
  return !node_command.active & !node_intent.pending;
end;

function host_ready(): boolean;
begin
  return !view_stale & replica_check = NO_CHECK;
end;

function any_marked(): boolean;
begin
  for p: pipeline_t do
    for i := 0 to LAUNCH_DEPTH-1 do
      if i < launch[p].count then
        if launch[p].item[i].before_write then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

procedure push_pipe(p: pipeline_t; operation: operation_t);
begin
  assert pipe[p].count < PIPE_DEPTH "pipeline input queue overflow";
  pipe[p].item[pipe[p].count] := operation;
  pipe[p].count := pipe[p].count + 1;
end;

procedure pop_pipe(p: pipeline_t);
begin
  for i := 0 to PIPE_DEPTH-2 do
    if i + 1 < pipe[p].count then
      pipe[p].item[i] := pipe[p].item[i+1];
    endif;
  end;
  pipe[p].count := pipe[p].count - 1;
  undefine pipe[p].item[pipe[p].count];
end;

procedure pop_launch(p: pipeline_t);
begin
  for i := 0 to LAUNCH_DEPTH-2 do
    if i + 1 < launch[p].count then
      launch[p].item[i] := launch[p].item[i+1];
    endif;
  end;
  launch[p].count := launch[p].count - 1;
  undefine launch[p].item[launch[p].count];
end;

procedure push_return(p: pipeline_t; requester: requester_t; word: word_t; uncorrectable: boolean);
begin
  assert returns[p].count < RETURN_DEPTH "read return queue overflow";
  alias slot: returns[p].item[returns[p].count] do
    slot.requester := requester;
    slot.word := word;
    slot.uncorrectable := uncorrectable;
  end;
  returns[p].count := returns[p].count + 1;
end;

procedure pop_return(p: pipeline_t);
begin
  for i := 0 to RETURN_DEPTH-2 do
    if i + 1 < returns[p].count then
      returns[p].item[i] := returns[p].item[i+1];
    endif;
  end;
  returns[p].count := returns[p].count - 1;
  undefine returns[p].item[returns[p].count];
end;

procedure end_migration(flipped: boolean);
begin
  -- held host node write
  if node_command.active & node_command.write & node_command.subtrie = migration.subtrie then
    if flipped & node_command.mask[migration.source] then
      node_command.to_launch[migration.target] := true;
    endif;
  endif;

  status_flipped := flipped;
  undefine migration;
  migration.active := false;
  view_stale := true;
end;

procedure refuse_selector_write();
begin
  status_refused := true;
  undefine selector_command;
  selector_command.active := false;
  view_stale := true;
end;

procedure start_node_write(subtrie: subtrie_t; slot: slot_t; version: route_t);
begin
  node_intent.pending := true;
  node_intent.subtrie := subtrie;
  node_intent.slot := slot;
  node_intent.version := version;

  node_command.active := true;
  node_command.write := true;
  node_command.subtrie := subtrie;
  node_command.slot := slot;
  node_command.mask := holders(view[subtrie]);
  node_command.word.used := true;
  node_command.word.subtrie := subtrie;
  node_command.word.version := version;
  node_command.to_launch := node_command.mask;
end;

-- the host builds each selector write from the entry as it last read it
procedure start_selector_write();
var entry: entry_t;
begin
  entry := view[selector_intent.subtrie];
  if selector_intent.set_root then
    entry.root_valid := true;
    entry.root := selector_intent.root;
  else
    entry.default_version := selector_intent.default_version;
  endif;

  selector_command.active := true;
  selector_command.applied := false;
  selector_command.subtrie := selector_intent.subtrie;
  selector_command.entry := entry;
  view[selector_intent.subtrie] := entry;

  if !OLD_FLIP_RULE & under_migration(selector_intent.subtrie) then
    refuse_selector_write();
  endif;
end;

procedure start_root_write(subtrie: subtrie_t; root: slot_t);
begin
  undefine selector_intent;
  selector_intent.pending := true;
  selector_intent.subtrie := subtrie;
  selector_intent.set_root := true;
  selector_intent.root := root;
  start_selector_write();
end;

startstate "reset"
begin
  undefine selector;
  for s: subtrie_t do
    selector[s].owner := 0;
    selector[s].replica_valid := false;
    selector[s].default_version := 0;
    selector[s].root_valid := false;
  end;
  selector[A].root_valid := true;
  selector[A].root := 0;

  -- the target's slots hold valid words of an older route of A, which no entry names
  undefine node;
  for p: pipeline_t do
    for n: slot_t do
      node[p][n].used := p = 1;
      if p = 1 then
        node[p][n].subtrie := A;
        node[p][n].version := 0;
      endif;
    end;
  end;
  node[0][0].used := true;
  node[0][0].subtrie := A;
  node[0][0].version := 1;

  undefine launch;
  undefine pipe;
  undefine returns;
  for p: pipeline_t do
    launch[p].count := 0;
    pipe[p].count := 0;
    returns[p].count := 0;
  end;

  undefine selector_command;
  selector_command.active := false;
  undefine node_command;
  node_command.active := false;
  undefine migration;
  migration.active := false;
  status_stopped := false;
  status_flipped := false;
  status_refused := false;
  resets_left := CORE_RESETS;

  view := selector;
  view_slot[0] := HOLDS_A;
  view_slot[1] := FREE;
  view_stale := false;
  host_step := HOST_IDLE;
  route_version := 1;
  default_version := 0;
  moves_left := 1;
  migrations_left := 1;
  undefine last_migration;
  last_migration.state := NOT_STARTED;
  replica_check := NO_CHECK;
  reads_left := 1;
  errors_left := 1;

  undefine node_intent;
  node_intent.pending := false;
  undefine selector_intent;
  selector_intent.pending := false;

  settled_route[A] := 1;
  settled_route[B] := 0;
  for s: subtrie_t do
    settled_default[s] := 0;
  end;
end;

-- key ingress and selector read
-- only keys of A are offered, because keys of B add states without adding a collision
ruleset p: pipeline_t do
  rule "key accepted"
    holds(selector[A], p) & launch[p].count < LAUNCH_DEPTH
  ==>
  var key: operation_t;
  begin
    assert selector[A].default_version >= settled_default[A] "key read a selector default older than a completed write";
    undefine key;
    key.kind := KEY;
    key.subtrie := A;
    key.root_valid := selector[A].root_valid;
    key.slot := selector[A].root;
    key.oldest := settled_route[A];
    key.before_write := false;
    key.replica := p != selector[A].owner;
    launch[p].item[launch[p].count] := key;
    launch[p].count := launch[p].count + 1;
  end;
end;

-- key launch
ruleset p: pipeline_t do
  rule "key launched"
    launch[p].count > 0 & pipe[p].count < PIPE_DEPTH
  ==>
  begin
    push_pipe(p, launch[p].item[0]);
    pipe[p].item[pipe[p].count-1].before_write := false;
    pop_launch(p);
  end;
end;

-- host node operation launch
ruleset p: pipeline_t do
  rule "host node write launched"
    node_command.active & node_command.write & node_command.to_launch[p] &
    !under_migration(node_command.subtrie) & pipe[p].count < PIPE_DEPTH
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := NODE_WRITE;
    operation.requester := HOST;
    operation.slot := node_command.slot;
    operation.word := node_command.word;
    push_pipe(p, operation);
    node_command.to_launch[p] := false;
  end;

  rule "host node read launched"
    node_command.active & !node_command.write & !node_command.read_launched &
    node_command.read_pipeline = p & pipe[p].count < PIPE_DEPTH
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := NODE_READ;
    operation.requester := HOST;
    operation.slot := node_command.slot;
    push_pipe(p, operation);
    node_command.read_launched := true;
  end;
end;

-- COMMAND_STATUS[1] falls once every write is launched, but a ring read shows it only
-- after the last write is stored, so the host takes the completion no earlier
rule "node write command complete"
  node_command.active & node_command.write &
  (forall p: pipeline_t do !node_command.to_launch[p] end) &
  !in_flight(NODE_WRITE, HOST)
==>
begin
  if view[node_command.subtrie].root_valid & node_command.slot = view[node_command.subtrie].root then
    settled_route[node_command.subtrie] := node_command.word.version;
  endif;
  undefine node_command;
  node_command.active := false;
  undefine node_intent;
  node_intent.pending := false;
end;

-- migration reads and writes on the node bus
ruleset p: pipeline_t; n: slot_t do
  rule "migration read launched"
    migration.active & migration.phase = COPY & p = migration.source & migration.to_read[n] &
    migration.outstanding < MIGRATION_READS & pipe[p].count < PIPE_DEPTH
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := NODE_READ;
    operation.requester := MIGRATION;
    operation.slot := n;
    push_pipe(p, operation);
    migration.to_read[n] := false;
    migration.read_slot[migration.outstanding] := n;
    migration.outstanding := migration.outstanding + 1;
  end;
end;

ruleset p: pipeline_t do
  rule "migration write launched"
    migration.active & p = migration.target & migration.writes > 0 & pipe[p].count < PIPE_DEPTH
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := NODE_WRITE;
    operation.requester := MIGRATION;
    operation.subtrie := migration.subtrie;
    operation.slot := migration.write_slot[0];
    operation.word := migration.write_word[0];
    push_pipe(p, operation);
    migration.wrote := true;
    migration.last_slot := migration.write_slot[0];
    for i := 0 to MIGRATION_READS-2 do
      if i + 1 < migration.writes then
        migration.write_slot[i] := migration.write_slot[i+1];
        migration.write_word[i] := migration.write_word[i+1];
      endif;
    end;
    migration.writes := migration.writes - 1;
    undefine migration.write_slot[migration.writes];
    undefine migration.write_word[migration.writes];
  end;

  -- its return shows that every earlier write to the target is stored
  rule "migration read-back launched"
    !OLD_FLIP_RULE & migration.active & migration.phase = COPY & !migration.stopped &
    migration.wrote & copy_done() & p = migration.target & pipe[p].count < PIPE_DEPTH
  ==>
  var operation: operation_t;
  begin
    undefine operation;
    operation.kind := NODE_READ;
    operation.requester := MIGRATION;
    operation.slot := migration.last_slot;
    push_pipe(p, operation);
    migration.phase := CHECK;
  end;
end;

-- pipeline stages
ruleset p: pipeline_t; uncorrectable: boolean do
  rule "pipeline operation"
    pipe[p].count > 0 &
    !(uncorrectable & !(pipe[p].item[0].kind = NODE_READ & pipe[p].item[0].requester = MIGRATION & errors_left > 0))
  ==>
  begin
    alias operation: pipe[p].item[0] do
      switch operation.kind
      case KEY:
        if operation.root_valid then
          alias word: node[p][operation.slot] do
            if operation.replica then
              assert word.used & word.subtrie = operation.subtrie & word.version >= operation.oldest
                "key read an old word through the replica";
            else
              assert word.used "key walked an empty node slot";
              assert word.subtrie = operation.subtrie "key walked another subtrie's node";
              assert word.version >= operation.oldest "key returned a route older than a completed node write";
            endif;
          end;
        endif;

      case NODE_WRITE:
        if operation.requester = MIGRATION then
          assert !node[p][operation.slot].used | node[p][operation.slot].subtrie = operation.subtrie "migration wrote over a slot in use";
        endif;
        node[p][operation.slot] := operation.word;

      case NODE_READ:
        if uncorrectable then
          errors_left := errors_left - 1;
        endif;
        push_return(p, operation.requester, node[p][operation.slot], uncorrectable);
      endswitch;
    end;
    pop_pipe(p);
  end;
end;

-- read returns at the dispatcher
ruleset p: pipeline_t do
  rule "host read return"
    returns[p].count > 0 & returns[p].item[0].requester = HOST
  ==>
  begin
    if !(node_command.active & !node_command.write & node_command.read_launched & node_command.read_pipeline = p) then
      error "host read return not expected";
    endif;
    undefine node_command;
    node_command.active := false;
    pop_return(p);
  end;

  rule "migration read return"
    returns[p].count > 0 & returns[p].item[0].requester = MIGRATION
  ==>
  var n: slot_t;
  begin
    if migration.active & migration.phase = CHECK & !migration.stopped & migration.target = p then
      if returns[p].item[0].uncorrectable then
        cover "read-back stopped the migration" true;
        status_stopped := true;
        migration.stopped := true;
      else
        migration.phase := CHECKED;
      endif;

    elsif migration.active & migration.phase = COPY & migration.source = p & migration.outstanding > 0 then
      n := migration.read_slot[0];
      for i := 0 to MIGRATION_READS-2 do
        if i + 1 < migration.outstanding then
          migration.read_slot[i] := migration.read_slot[i+1];
        endif;
      end;
      migration.outstanding := migration.outstanding - 1;
      undefine migration.read_slot[migration.outstanding];

      -- a stopped migration drains its reads before it ends, so no late return reaches a new one
      if returns[p].item[0].uncorrectable & !migration.stopped then
        status_stopped := true;
        migration.stopped := true;
        for m: slot_t do
          migration.to_read[m] := false;
        end;
        migration.writes := 0;
        undefine migration.write_slot;
        undefine migration.write_word;
      elsif !migration.stopped then
        migration.write_slot[migration.writes] := n;
        migration.write_word[migration.writes] := returns[p].item[0].word;
        migration.writes := migration.writes + 1;
      endif;

    else
      error "migration read return not expected";
    endif;
    pop_return(p);
  end;
end;

rule "stopped migration drained"
  migration.active & migration.stopped & migration.outstanding = 0
==>
begin
  end_migration(false);
end;

-- selector command
rule "selector write applied"
  selector_command.active & !selector_command.applied &
  !under_migration(selector_command.subtrie) &
  !(migration.active & migration.phase = FLIP)
==>
begin
  selector[selector_command.subtrie] := selector_command.entry;
  for p: pipeline_t do
    for i := 0 to LAUNCH_DEPTH-1 do
      if i < launch[p].count then
        launch[p].item[i].before_write := true;
      endif;
    end;
  end;
  selector_command.applied := true;
end;

rule "selector write complete"
  selector_command.active & selector_command.applied & !any_marked()
==>
begin
  settled_default[selector_command.subtrie] := selector_command.entry.default_version;
  undefine selector_command;
  selector_command.active := false;

  if replica_check = CLEARING then
    replica_check := NO_CHECK;
  else
    if selector_intent.set_root & selector_intent.subtrie = A & host_step = MOVE_SELECTOR then
      view_slot[1 - selector_intent.root] := FREE;
      host_step := INSTALL_NODE;
    endif;
    if selector_intent.set_root & selector_intent.subtrie = B & host_step = INSTALL_SELECTOR then
      host_step := INSTALL_DONE;
    endif;
    undefine selector_intent;
    selector_intent.pending := false;
  endif;
end;

-- migration flip
-- with no marked slot nothing was written, so there is nothing to read back
rule "migration flip read"
  migration.active & !migration.stopped & copy_done() &
  (migration.phase = CHECKED | migration.phase = COPY & (OLD_FLIP_RULE | !migration.wrote))
==>
begin
  migration.flip_entry := selector[migration.subtrie];
  migration.phase := FLIP;
end;

rule "migration flip write"
  migration.active & migration.phase = FLIP
==>
begin
  assert migration.flip_entry.owner = migration.source "selector owner changed under migration";
  cover "migration with no marked slot flipped" !migration.wrote;
  selector[migration.subtrie] := migration.flip_entry;
  selector[migration.subtrie].replica_valid := true;
  selector[migration.subtrie].replica := migration.target;
  end_migration(true);
end;

-- core reset
-- every operation, key, read and command in flight is lost, and the SRAMs keep their words
rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset between the last write's launch and its store"
    migration.active & copy_done() & in_flight(NODE_WRITE, MIGRATION);
  cover "core reset while the read-back is out"
    migration.active & migration.phase = CHECK;
  cover "core reset between the flip's selector read and write"
    migration.active & migration.phase = FLIP;
  cover "core reset after a flip"
    status_flipped;
  cover "core reset while a host write is held for the migration"
    migration.active & node_command.active & node_command.write & node_command.subtrie = migration.subtrie;
  cover "core reset after another, with a write not yet confirmed"
    resets_left < CORE_RESETS & (node_intent.pending | selector_intent.pending);

  resets_left := resets_left - 1;
  if last_migration.state = STARTED then
    last_migration.state := LOST;
    if OLD_FLIP_RULE then
      replica_check := CHECK_ENTRY;
    endif;
  endif;
  if replica_check = CLEARING then
    replica_check := CHECK_ENTRY;
  endif;

  for p: pipeline_t do
    undefine launch[p];
    launch[p].count := 0;
    undefine pipe[p];
    pipe[p].count := 0;
    undefine returns[p];
    returns[p].count := 0;
  end;
  undefine selector_command;
  selector_command.active := false;
  undefine node_command;
  node_command.active := false;
  undefine migration;
  migration.active := false;
  status_stopped := false;
  status_flipped := false;
  status_refused := false;

  view_stale := true;
end;

-- host
-- a ring read of COMMAND_STATUS takes longer than a write takes to reach its stage
rule "host refreshes its view"
  view_stale & !migration.active & !selector_command.active & !in_flight(NODE_WRITE, MIGRATION)
==>
begin
  view := selector;
  view_stale := false;
  if last_migration.state = STARTED then
    undefine last_migration;
    last_migration.state := NOT_STARTED;
  endif;
end;

-- release 1.2's recovery: a flip that the host did not see may have lost its last write
rule "host clears the replica of a lost migration"
  !view_stale & replica_check = CHECK_ENTRY & !selector_command.active
==>
var entry: entry_t;
begin
  alias s: last_migration.subtrie do
    if view[s].replica_valid & view[s].replica = last_migration.target then
      entry := view[s];
      entry.replica_valid := false;
      undefine entry.replica;
      selector_command.active := true;
      selector_command.applied := false;
      selector_command.subtrie := s;
      selector_command.entry := entry;
      view[s] := entry;
      replica_check := CLEARING;
    else
      replica_check := NO_CHECK;
    endif;
  end;
end;

rule "host writes node again"
  host_ready() & node_intent.pending & !node_command.active
==>
begin
  cover "host repeats a node write after a core reset" true;
  start_node_write(node_intent.subtrie, node_intent.slot, node_intent.version);
end;

rule "host writes selector entry again"
  host_ready() & selector_intent.pending & !selector_command.active & node_idle()
==>
begin
  status_refused := false;
  start_selector_write();
end;

rule "host updates route of A"
  host_ready() & node_idle() & host_step = HOST_IDLE & route_version < ROUTE_VERSIONS-1
==>
begin
  route_version := route_version + 1;
  start_node_write(A, view[A].root, route_version);
end;

rule "host writes new root of A"
  host_ready() & node_idle() & host_step = HOST_IDLE & moves_left > 0
==>
var n: slot_t;
begin
  n := 1 - view[A].root;
  assert view_slot[n] = FREE "host has no free slot";
  moves_left := 0;
  view_slot[n] := HOLDS_A;
  start_node_write(A, n, route_version);
  host_step := MOVE_SELECTOR;
end;

rule "host points A at new root"
  host_ready() & node_idle() & !selector_intent.pending & host_step = MOVE_SELECTOR
==>
begin
  start_root_write(A, 1 - view[A].root);
end;

rule "host writes root of B in freed slot"
  host_ready() & node_idle() & host_step = INSTALL_NODE
==>
var n: slot_t;
begin
  n := 1 - view[A].root;
  assert view_slot[n] = FREE "freed slot not free";
  view_slot[n] := HOLDS_B;
  start_node_write(B, n, 0);
  host_step := INSTALL_SELECTOR;
end;

rule "host points B at its root"
  host_ready() & node_idle() & !selector_intent.pending & host_step = INSTALL_SELECTOR
==>
begin
  start_root_write(B, 1 - view[A].root);
end;

rule "host changes default of A"
  host_ready() & !selector_intent.pending & host_step != MOVE_SELECTOR & host_step != INSTALL_SELECTOR &
  default_version < DEFAULT_VERSIONS-1
==>
begin
  default_version := default_version + 1;
  undefine selector_intent;
  selector_intent.pending := true;
  selector_intent.subtrie := A;
  selector_intent.set_root := false;
  selector_intent.default_version := default_version;
  start_selector_write();
end;

rule "host reads root of A"
  host_ready() & node_idle() & reads_left > 0
==>
var mask: mask_t;
begin
  reads_left := 0;
  mask := holders(view[A]);
  node_command.active := true;
  node_command.write := false;
  node_command.subtrie := A;
  node_command.slot := view[A].root;
  node_command.read_launched := false;
  if mask[0] then
    node_command.read_pipeline := 0;
  else
    node_command.read_pipeline := 1;
  endif;
end;

-- A is migrated with the slots that hold it, and B only before it has a node, with no slot marked
ruleset s: subtrie_t do
  rule "host starts migration"
    host_ready() & !migration.active & !view[s].replica_valid &
    (migrations_left > 0 | last_migration.state = LOST & s = last_migration.subtrie) &
    (s = A | forall n: slot_t do view_slot[n] != HOLDS_B end)
  ==>
  begin
    cover "migration started again after a core reset" last_migration.state = LOST;
    migrations_left := 0;
    last_migration.state := STARTED;
    last_migration.subtrie := s;
    last_migration.target := 1 - selector[s].owner;
    status_stopped := false;
    status_flipped := false;
    migration.active := true;
    migration.phase := COPY;
    migration.subtrie := s;
    migration.source := selector[s].owner;
    migration.target := 1 - migration.source;
    for n: slot_t do
      migration.to_read[n] := s = A & view_slot[n] = HOLDS_A;
    end;
    migration.outstanding := 0;
    migration.writes := 0;
    migration.wrote := false;
    migration.stopped := false;

    -- a selector write to the subtrie that has not been performed yet meets the migration
    if selector_command.active & !selector_command.applied & selector_command.subtrie = s & !OLD_FLIP_RULE then
      refuse_selector_write();
    endif;
  end;
end;

-- checks
invariant "stopped migration never flips"
  status_stopped -> !status_flipped;

invariant "every copy in use holds the last completed write"
  node_idle() & !migration.active & !writes_in_flight() & replica_check = NO_CHECK ->
    forall s: subtrie_t do
      selector[s].root_valid ->
        forall p: pipeline_t do
          holds(selector[s], p) ->
            node[p][selector[s].root].used &
            node[p][selector[s].root].subtrie = s &
            node[p][selector[s].root].version = settled_route[s]
        end
    end;

liveness "every command completes"
  !selector_command.active & !node_command.active & !migration.active &
  !selector_intent.pending & !node_intent.pending & replica_check = NO_CHECK;

cover "held write released after a flip"
  node_command.active & node_command.write & status_flipped & node_command.to_launch[1];

cover "migration stopped"
  status_stopped;

cover "selector write refused"
  status_refused;

cover "migration flipped"
  status_flipped & selector[A].replica_valid;

cover "B installed in the slot that A left"
  host_step = INSTALL_DONE;

cover "replica serves A"
  pipe[1].count > 0 & pipe[1].item[0].kind = KEY;
