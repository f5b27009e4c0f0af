-- Queue manager message protocol

const
  CLASSES: 2;
  PORTS: 2;
  BANKS: 2;
  ROWS: 2;
  CELLS: 4;
  CHAINS: 2;
  MAX_FRAME: 3;
  LINK_SLOTS: 1;

type
  Class: scalarset(CLASSES);
  Port: scalarset(PORTS);
  Bank: scalarset(BANKS);
  Row: 0..ROWS-1;
  Chain: 0..CHAINS-1;
  FrameIndex: 0..MAX_FRAME-1;
  FrameLength: 0..MAX_FRAME;
  Count: 0..CELLS;

  Cell: record
    bank: Bank;
    row: Row;
  end;

  LinkWord: record
    next: Cell;
    first: boolean;
    length: FrameLength;
  end;

  Owner: enum { FREE_POOL, PORT_CHAIN, CLASS_QUEUE, READ_IN_FLIGHT };
  HeadState: enum { HEAD_EMPTY, HEAD_WAIT, HEAD_VALID };

  -- link macro commands
  LinkKind: enum { LINK_WRITE, LINK_READ };
  LinkMessage: record
    kind: LinkKind;
    row: Row;
    word: LinkWord;
    class: Class;
    chain: Chain;
    tagged: boolean;
  end;
  LinkChannel: record
    count: 0..LINK_SLOTS;
    slot: array [0..LINK_SLOTS-1] of LinkMessage;
  end;

  Head: record
    state: HeadState;
    word: LinkWord;
  end;

  Tail: record
    cell: Cell;
    read: boolean;
  end;

  Queue: record
    head: array [Chain] of Head;
    tail: array [Chain] of Tail;
    read_chain: Chain;
    splice_chain: Chain;
    backlog: Count;
  end;

  Frame: record
    class: Class;
    length: FrameLength;
    index: FrameLength;
    cell: array [FrameIndex] of Cell;
  end;

  Expected: record
    cell: Cell;
    first: boolean;
  end;

  Reference: record
    count: Count;
    entry: array [0..CELLS-1] of Expected;
  end;

  PendingLink: record
    valid: boolean;
    word: LinkWord;
  end;

var
  owner: array [Bank] of array [Row] of Owner;
  link_memory: array [Bank] of array [Row] of LinkWord;
  data_memory: array [Bank] of array [Row] of boolean;

  -- pending-link store and writes sent but not yet landed
  store: array [Bank] of array [Row] of PendingLink;
  writes_in_flight: array [Bank] of array [Row] of 0..1;

  link_command: array [Bank] of LinkChannel;

  queue: array [Class] of Queue;
  frame: array [Port] of Frame;
  reference: array [Class] of Reference;

  -- dequeue sends whole frames
  sending: boolean;
  sending_class: Class;
  cells_left: FrameLength;

function count_free(): Count;
var n: Count;
begin
  n := 0;
  for b: Bank do
    for r: Row do
      if owner[b][r] = FREE_POOL then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Cells admitted to frames but not yet written
function count_reserved(): Count;
var n: Count;
begin
  n := 0;
  for p: Port do
    if frame[p].length != 0 then
      n := n + frame[p].length - frame[p].index;
    end;
  end;
  return n;
end;

function lowest_free_row(b: Bank): Row;
begin
  for r: Row do
    if owner[b][r] = FREE_POOL then
      return r;
    end;
  end;
  error "no free row in the bank";
end;

-- A freed cell can still have its link read waiting at the macro, and the
-- old word must stay readable until that read is served.
function read_queued(cell: Cell): boolean;
begin
  return exists i: 0..LINK_SLOTS-1 do
    i < link_command[cell.bank].count
    & link_command[cell.bank].slot[i].kind = LINK_READ
    & link_command[cell.bank].slot[i].row = cell.row
  end;
end;

procedure send_link(b: Bank; message: LinkMessage);
begin
  assert link_command[b].count < LINK_SLOTS "link command channel overflow";
  link_command[b].slot[link_command[b].count] := message;
  link_command[b].count := link_command[b].count + 1;
end;

procedure pop_channel(var channel: LinkChannel);
begin
  for i: 0..LINK_SLOTS-1 do
    if i + 1 < LINK_SLOTS then
      channel.slot[i] := channel.slot[i+1];
    end;
  end;
  undefine channel.slot[LINK_SLOTS-1];
  channel.count := channel.count - 1;
end;

procedure store_link(target: Cell; word: LinkWord);
begin
  assert !store[target.bank][target.row].valid "second pending write to one link word";
  assert owner[target.bank][target.row] != FREE_POOL "link write to a free cell";
  store[target.bank][target.row].valid := true;
  store[target.bank][target.row].word := word;
end;

startstate
begin
  undefine link_memory;
  undefine data_memory;
  undefine store;
  undefine link_command;
  undefine queue;
  undefine frame;
  undefine reference;
  undefine sending_class;
  for b: Bank do
    for r: Row do
      owner[b][r] := FREE_POOL;
      store[b][r].valid := false;
      writes_in_flight[b][r] := 0;
    end;
    link_command[b].count := 0;
  end;
  for c: Class do
    for q: Chain do
      queue[c].head[q].state := HEAD_EMPTY;
      queue[c].tail[q].read := true;
    end;
    queue[c].read_chain := 0;
    queue[c].splice_chain := 0;
    queue[c].backlog := 0;
    reference[c].count := 0;
  end;
  for p: Port do
    frame[p].length := 0;
    frame[p].index := 0;
  end;
  sending := false;
  cells_left := 0;
end;

-- splice: a whole frame joins the end of its class queue
procedure splice(p: Port);
  var c: Class;
      q: Chain;
      word: LinkWord;
      cell: Cell;
  begin
    c := frame[p].class;
    for j: FrameIndex do
      if j < frame[p].length & j < CHAINS then
        q := (queue[c].splice_chain + j) % CHAINS;
        word.next := frame[p].cell[j];
        word.first := (j = 0);
        if j = 0 then
          word.length := frame[p].length;
        else
          undefine word.length;
        end;
        if queue[c].tail[q].read then
          assert queue[c].head[q].state = HEAD_EMPTY "splice into a head that is not empty";
          queue[c].head[q].state := HEAD_VALID;
          queue[c].head[q].word := word;
        else
          store_link(queue[c].tail[q].cell, word);
        end;
      end;
    end;
    for j: FrameIndex do
      if j < frame[p].length then
        q := (queue[c].splice_chain + j) % CHAINS;
        cell := frame[p].cell[j];
        queue[c].tail[q].cell := cell;
        queue[c].tail[q].read := false;
        owner[cell.bank][cell.row] := CLASS_QUEUE;
        reference[c].entry[reference[c].count].cell := cell;
        reference[c].entry[reference[c].count].first := (j = 0);
        reference[c].count := reference[c].count + 1;
      end;
    end;
    queue[c].splice_chain := (queue[c].splice_chain + frame[p].length) % CHAINS;
    queue[c].backlog := queue[c].backlog + frame[p].length;
    undefine frame[p];
    frame[p].length := 0;
    frame[p].index := 0;
  end;

-- enqueue: a cell of port p is written into its port chain
ruleset p: Port; c: Class; length: 1..MAX_FRAME; b: Bank do
  rule "enqueue"
    exists r: Row do owner[b][r] = FREE_POOL end
    & (frame[p].length = 0 -> length <= count_free() - count_reserved())
    & (frame[p].length != 0 -> (length = 1 & frame[p].index < frame[p].length
                                & c = frame[p].class))
  ==>
  var cell: Cell;
      word: LinkWord;
  begin
    if frame[p].length = 0 then
      frame[p].class := c;
      frame[p].length := length;
      frame[p].index := 0;
    end;
    cell.bank := b;
    cell.row := lowest_free_row(b);
    owner[b][cell.row] := PORT_CHAIN;
    data_memory[b][cell.row] := true;
    frame[p].cell[frame[p].index] := cell;
    if frame[p].index >= CHAINS then
      word.next := cell;
      word.first := false;
      undefine word.length;
      store_link(frame[p].cell[frame[p].index - CHAINS], word);
    end;
    frame[p].index := frame[p].index + 1;
    if frame[p].index = frame[p].length then
      splice(p);
    end;
  end;
endruleset;

-- the store sends any pending link word to its macro
ruleset b: Bank; r: Row do
  rule "store issue"
    store[b][r].valid & link_command[b].count < LINK_SLOTS
  ==>
  var message: LinkMessage;
  begin
    undefine message;
    message.kind := LINK_WRITE;
    message.row := r;
    message.word := store[b][r].word;
    send_link(b, message);
    assert writes_in_flight[b][r] = 0 "second write in flight to one link word";
    writes_in_flight[b][r] := 1;
    undefine store[b][r];
    store[b][r].valid := false;
  end;
endruleset;

-- dequeue: read the head of class c and its link word
ruleset c: Class do
  rule "dequeue"
    queue[c].head[queue[c].read_chain].state = HEAD_VALID
    & (sending -> sending_class = c)
    -- a word taken from the store needs no link command
    & (link_command[queue[c].head[queue[c].read_chain].word.next.bank].count < LINK_SLOTS
       | (queue[c].backlog > CHAINS
          & store[queue[c].head[queue[c].read_chain].word.next.bank]
                 [queue[c].head[queue[c].read_chain].word.next.row].valid))
  ==>
  var q: Chain;
      word: LinkWord;
      cell: Cell;
      message: LinkMessage;
  begin
    q := queue[c].read_chain;
    word := queue[c].head[q].word;
    cell := word.next;

    -- check frame boundaries against the reference order
    if !sending then
      assert word.first "frame starts without its first cell";
      sending := true;
      sending_class := c;
      cells_left := word.length;
    else
      assert !word.first "frame cut short";
    end;
    assert reference[c].count > 0 "read from an empty class";
    assert reference[c].entry[0].cell = cell "cell read out of order";
    assert reference[c].entry[0].first = word.first "frame boundary lost";
    for i: 0..CELLS-2 do
      reference[c].entry[i] := reference[c].entry[i+1];
    end;
    undefine reference[c].entry[CELLS-1];
    reference[c].count := reference[c].count - 1;
    cells_left := cells_left - 1;
    if cells_left = 0 then
      sending := false;
      undefine sending_class;
    end;

    assert owner[cell.bank][cell.row] = CLASS_QUEUE "read of a cell outside the class queue";
    owner[cell.bank][cell.row] := READ_IN_FLIGHT;
    assert !isundefined(data_memory[cell.bank][cell.row]) "cell read before it was written";
    undefine data_memory[cell.bank][cell.row];

    -- tag the link read of a chain tail, take a pending word from the store
    undefine message;
    message.row := cell.row;
    undefine queue[c].head[q].word;
    if queue[c].backlog <= CHAINS then
      assert queue[c].tail[q].cell = cell & !queue[c].tail[q].read "tagged read is not the chain tail";
      queue[c].tail[q].read := true;
      undefine queue[c].tail[q].cell;
      queue[c].head[q].state := HEAD_EMPTY;
      message.kind := LINK_READ;
      message.tagged := true;
      send_link(cell.bank, message);
    elsif store[cell.bank][cell.row].valid then
      queue[c].head[q].state := HEAD_VALID;
      queue[c].head[q].word := store[cell.bank][cell.row].word;
    else
      queue[c].head[q].state := HEAD_WAIT;
      message.kind := LINK_READ;
      message.class := c;
      message.chain := q;
      message.tagged := false;
      send_link(cell.bank, message);
    end;
    queue[c].read_chain := (q + 1) % CHAINS;
    queue[c].backlog := queue[c].backlog - 1;

    -- Restart an empty queue at chain 0. Chains differ only in their distance
    -- from the read chain, and pointers left where they stopped would double
    -- the states of each class.
    if queue[c].backlog = 0 then
      for k: Chain do
        assert queue[c].head[k].state = HEAD_EMPTY "empty queue with a head in use";
      end;
      queue[c].read_chain := 0;
      queue[c].splice_chain := 0;
    end;
  end;
endruleset;

-- a link macro takes the oldest command, and a read returns its word
ruleset b: Bank do
  rule "link macro"
    link_command[b].count > 0
  ==>
  var message: LinkMessage;
      cell: Cell;
      q: Chain;
      c: Class;
      next: Cell;
  begin
    message := link_command[b].slot[0];
    pop_channel(link_command[b]);
    if message.kind = LINK_WRITE then
      link_memory[b][message.row] := message.word;
      assert writes_in_flight[b][message.row] = 1 "write landed that was not in flight";
      writes_in_flight[b][message.row] := 0;
    elsif message.kind = LINK_READ then
      if !message.tagged then
        c := message.class;
        q := message.chain;
        assert queue[c].head[q].state = HEAD_WAIT "link word returned to a head that is not waiting";
        assert !isundefined(link_memory[b][message.row].first) "link word read before it was written";
        next := link_memory[b][message.row].next;
        assert owner[next.bank][next.row] = CLASS_QUEUE "returned link names a cell outside the class queue";
        queue[c].head[q].state := HEAD_VALID;
        queue[c].head[q].word := link_memory[b][message.row];
      end;

      -- Drop the old word once no read wants it. A reused cell gets its new
      -- word from a later write, and a stale word left here would split every
      -- later state in two.
      cell.bank := b;
      cell.row := message.row;
      if !read_queued(cell) then
        undefine link_memory[b][message.row];
      end;
    else
      error "unknown link command";
    end;
  end;
endruleset;

-- free: a read cell whose link writes have all landed goes back to the pool
ruleset b: Bank; r: Row do
  rule "free"
    owner[b][r] = READ_IN_FLIGHT & !store[b][r].valid & writes_in_flight[b][r] = 0
  ==>
  var cell: Cell;
  begin
    owner[b][r] := FREE_POOL;
    cell.bank := b;
    cell.row := r;
    if !read_queued(cell) then
      undefine link_memory[b][r];
    end;
  end;
endruleset;

function owned_by(who: Owner): Count;
var n: Count;
begin
  n := 0;
  for b: Bank do
    for r: Row do
      if owner[b][r] = who then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every queued cell is owned by its class queue"
  forall c: Class do
    reference[c].count = queue[c].backlog
    & forall i: 0..CELLS-1 do
        i < reference[c].count ->
          owner[reference[c].entry[i].cell.bank][reference[c].entry[i].cell.row] = CLASS_QUEUE
      end
  end;

function queued_cells(): Count;
var n: Count;
begin
  n := 0;
  for c: Class do
    n := n + reference[c].count;
  end;
  return n;
end;

function chained_cells(): Count;
var n: Count;
begin
  n := 0;
  for p: Port do
    n := n + frame[p].index;
  end;
  return n;
end;

-- count the lists that hold a cell
function listed(b: Bank; r: Row): Count;
var n: Count;
begin
  n := 0;
  for c: Class do
    for i: 0..CELLS-1 do
      if i < reference[c].count then
        if reference[c].entry[i].cell.bank = b & reference[c].entry[i].cell.row = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  for p: Port do
    for j: FrameIndex do
      if j < frame[p].index then
        if frame[p].cell[j].bank = b & frame[p].cell[j].row = r then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "cells are counted once"
  owned_by(CLASS_QUEUE) = queued_cells() & owned_by(PORT_CHAIN) = chained_cells()
  & forall b: Bank do
      forall r: Row do
        listed(b, r) <= 1
      end
    end;

invariant "data is held by exactly the written cells"
  forall b: Bank do
    forall r: Row do
      isundefined(data_memory[b][r])
        = (owner[b][r] = FREE_POOL | owner[b][r] = READ_IN_FLIGHT)
    end
  end;

invariant "no link write is pending for a free cell"
  forall b: Bank do
    forall r: Row do
      owner[b][r] = FREE_POOL -> (!store[b][r].valid & writes_in_flight[b][r] = 0)
    end
  end;

liveness "the buffer drains"
  count_free() = CELLS
  & forall b: Bank do link_command[b].count = 0 end;
