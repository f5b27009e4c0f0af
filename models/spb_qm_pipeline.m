-- Queue manager spine pipeline

const
  BANKS: 2;
  ROWS: 3;
  CELLS: 6;
  CHAINS: 4;
  MAX_FRAME: 5;
  STORE_DEPTH: 6;

type
  Bank: scalarset(BANKS);
  Row: 0..ROWS-1;
  Chain: 0..CHAINS-1;
  FrameIndex: 0..MAX_FRAME-1;
  FrameLength: 0..MAX_FRAME;
  Backlog: 0..CELLS;

  Cell: record
    bank: Bank;
    row: Row;
  end;

  LinkWord: record
    next: Cell;
    first: boolean;
  end;

  Owner: enum { FREE_POOL, PORT_CHAIN, CLASS_QUEUE, READ_IN_FLIGHT };
  HeadState: enum { HEAD_EMPTY, HEAD_WAIT, HEAD_VALID };

  Head: record
    state: HeadState;
    cell: Cell;
    first: boolean;
  end;

  Tail: record
    cell: Cell;
    read: boolean;
  end;

  PendingLink: record
    valid: boolean;
    word: LinkWord;
  end;

  LinkWrite: record
    valid: boolean;
    row: Row;
    word: LinkWord;
  end;

  LinkRead: record
    valid: boolean;
    cell: Cell;
    chain: Chain;
    tagged: boolean;
    bypass: boolean;
    word: LinkWord;
  end;

  DataCommand: record
    valid: boolean;
    cell: Cell;
  end;

  Expected: record
    cell: Cell;
    first: boolean;
  end;

var
  -- memories
  link_memory: array [Bank] of array [Row] of LinkWord;
  data_written: array [Bank] of array [Row] of boolean;
  owner: array [Bank] of array [Row] of Owner;

  -- pending-link store
  store: array [Bank] of array [Row] of PendingLink;

  -- link command and return registers
  link_write: array [Bank] of LinkWrite;
  read_command: LinkRead;
  read_macro_out: LinkRead;
  read_partition: LinkRead;

  -- data command registers
  data_write: DataCommand;
  data_read: DataCommand;

  -- class queue
  head: array [Chain] of Head;
  tail: array [Chain] of Tail;
  read_chain: Chain;
  splice_chain: Chain;
  backlog: Backlog;

  -- port chain of the frame being written
  frame_length: FrameLength;
  frame_index: FrameLength;
  frame_cell: array [FrameIndex] of Cell;

  -- reference order of the class
  expected: array [0..CELLS-1] of Expected;
  expected_count: Backlog;

function free_cells(): Backlog;
var count: Backlog;
begin
  count := 0;
  for b: Bank do
    for r: Row do
      if owner[b][r] = FREE_POOL then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function pending_links(): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for b: Bank do
    for r: Row do
      if store[b][r].valid then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Add a link write to the store. A cell never has two link writes
-- waiting, because each link word is written once per allocation.
procedure store_link(target: Cell; next: Cell; first: boolean);
begin
  assert !store[target.bank][target.row].valid "second pending write to one link word";
  assert owner[target.bank][target.row] != FREE_POOL "link write to a free cell";
  store[target.bank][target.row].valid := true;
  store[target.bank][target.row].word.next := next;
  store[target.bank][target.row].word.first := first;
end;

-- Return a cell to the pool and clear its idle fields
procedure release(c: Cell);
begin
  owner[c.bank][c.row] := FREE_POOL;
  if !(read_command.valid & read_command.cell = c) then
    undefine link_memory[c.bank][c.row];
  end;
  if !(data_read.valid & data_read.cell = c) then
    undefine data_written[c.bank][c.row];
  end;
end;

-- Rows of a bank are interchangeable, so the lowest free row stands for any
function lowest_free_row(b: Bank): Row;
begin
  for r: Row do
    if owner[b][r] = FREE_POOL then
      return r;
    end;
  end;
  error "no free row in the bank";
end;

function bank_has_free_row(b: Bank): boolean;
begin
  return exists r: Row do owner[b][r] = FREE_POOL end;
end;

procedure cycle(write: boolean; new_length: FrameLength; write_bank: Bank; read: boolean);
var
  read_cell: Cell;
  read_tagged: boolean;
  read_first: boolean;
  q: Chain;
  j: FrameLength;
  c: Cell;
  returned: LinkRead;
  macro_out: LinkRead;
  write_cell: Cell;
  issued: boolean;
begin
  -- sample the read at the start of the cycle
  if read then
    read_cell := head[read_chain].cell;
    read_first := head[read_chain].first;
    read_tagged := backlog <= CHAINS;
  end;

  -- land link writes issued last cycle
  for b: Bank do
    if link_write[b].valid then
      assert !(read_command.valid & read_command.cell.bank = b) "link macro read and written in one cycle";
      link_memory[b][link_write[b].row] := link_write[b].word;
    end;
  end;

  -- land data commands issued last cycle
  if data_write.valid & data_read.valid then
    assert data_write.cell.bank != data_read.cell.bank "data bank read and written in one cycle";
  end;
  if data_read.valid then
    c := data_read.cell;
    assert !isundefined(data_written[c.bank][c.row]) "cell read before its data was written";
    if owner[c.bank][c.row] = FREE_POOL then
      undefine data_written[c.bank][c.row];
    end;
  end;
  if data_write.valid then
    data_written[data_write.cell.bank][data_write.cell.row] := true;
  end;

  -- step the link loop: macro, partition register, spine register
  returned := read_partition;
  read_partition := read_macro_out;
  macro_out := read_command;
  if read_command.valid & !read_command.tagged & !read_command.bypass then
    c := read_command.cell;
    macro_out.word := link_memory[c.bank][c.row];
  end;
  if read_command.valid & owner[read_command.cell.bank][read_command.cell.row] = FREE_POOL then
    undefine link_memory[read_command.cell.bank][read_command.cell.row];
  end;
  read_macro_out := macro_out;
  undefine read_command;
  read_command.valid := false;

  -- load the returned link word into the head registers
  if returned.valid & !returned.tagged then
    assert head[returned.chain].state = HEAD_WAIT "link word returned to a head that is not waiting";
    c := returned.word.next;
    assert owner[c.bank][c.row] = CLASS_QUEUE "returned link names a cell outside the class queue";
    head[returned.chain].state := HEAD_VALID;
    head[returned.chain].cell := c;
    head[returned.chain].first := returned.word.first;
  end;

  -- issue the read and its link read
  undefine data_read;
  data_read.valid := false;
  if read then
    assert owner[read_cell.bank][read_cell.row] = CLASS_QUEUE "read of a cell outside the class queue";
    assert expected_count > 0 "read from an empty class";
    assert expected[0].cell = read_cell "cell read out of order";
    assert expected[0].first = read_first "frame boundary lost";
    for i: 0..CELLS-2 do
      expected[i] := expected[i+1];
    end;
    undefine expected[CELLS-1];
    expected_count := expected_count - 1;

    owner[read_cell.bank][read_cell.row] := READ_IN_FLIGHT;
    data_read.valid := true;
    data_read.cell := read_cell;

    read_command.valid := true;
    read_command.cell := read_cell;
    read_command.chain := read_chain;
    read_command.tagged := read_tagged;
    read_command.bypass := false;
    if read_tagged then
      assert tail[read_chain].cell = read_cell & !tail[read_chain].read "tagged read is not the chain tail";
      tail[read_chain].read := true;
      undefine tail[read_chain].cell;
      head[read_chain].state := HEAD_EMPTY;
      undefine head[read_chain].cell;
      undefine head[read_chain].first;
    else
      if store[read_cell.bank][read_cell.row].valid then
        read_command.bypass := true;
        read_command.word := store[read_cell.bank][read_cell.row].word;
      end;
      head[read_chain].state := HEAD_WAIT;
      undefine head[read_chain].cell;
      undefine head[read_chain].first;
    end;
    read_chain := (read_chain + 1) % CHAINS;
    backlog := backlog - 1;
  end;

  -- issue the lowest pending row to each link macro not read this cycle
  for b: Bank do
    undefine link_write[b];
    link_write[b].valid := false;
    issued := false;
    for r: Row do
      if !issued & store[b][r].valid & !(read & read_cell.bank = b) then
        link_write[b].valid := true;
        link_write[b].row := r;
        link_write[b].word := store[b][r].word;
        undefine store[b][r];
        store[b][r].valid := false;
        issued := true;
      end;
    end;
  end;

  -- write a cell into the port chain
  undefine data_write;
  data_write.valid := false;
  if write then
    write_cell.bank := write_bank;
    write_cell.row := lowest_free_row(write_bank);
    assert owner[write_cell.bank][write_cell.row] = FREE_POOL "write into a cell that is not free";
    if read then
      assert write_cell.bank != read_cell.bank "write bank equals read bank";
    end;
    if frame_length = 0 then
      frame_length := new_length;
      frame_index := 0;
    end;
    owner[write_cell.bank][write_cell.row] := PORT_CHAIN;
    undefine link_memory[write_cell.bank][write_cell.row];
    data_write.valid := true;
    data_write.cell := write_cell;
    frame_cell[frame_index] := write_cell;
    if frame_index >= CHAINS then
      store_link(frame_cell[frame_index - CHAINS], write_cell, false);
    end;
    frame_index := frame_index + 1;

    -- splice the frame when its last cell is written
    if frame_index = frame_length then
      j := 0;
      while j < frame_length & j < CHAINS do
        q := (splice_chain + j) % CHAINS;
        if tail[q].read then
          assert head[q].state = HEAD_EMPTY "splice into a head that is not empty";
          head[q].state := HEAD_VALID;
          head[q].cell := frame_cell[j];
          head[q].first := (j = 0);
        else
          store_link(tail[q].cell, frame_cell[j], j = 0);
        end;
        j := j + 1;
      end;
      for i: FrameIndex do
        if i < frame_length then
          q := (splice_chain + i) % CHAINS;
          tail[q].cell := frame_cell[i];
          tail[q].read := false;
          c := frame_cell[i];
          owner[c.bank][c.row] := CLASS_QUEUE;
          expected[expected_count].cell := c;
          expected[expected_count].first := (i = 0);
          expected_count := expected_count + 1;
        end;
      end;
      splice_chain := (splice_chain + frame_length) % CHAINS;
      backlog := backlog + frame_length;
      frame_length := 0;
      frame_index := 0;
      undefine frame_cell;
    end;
  end;

  assert pending_links() <= STORE_DEPTH "pending-link store full";

  -- free cells whose read is issued and whose link writes have landed
  for b: Bank do
    for r: Row do
      if owner[b][r] = READ_IN_FLIGHT & !store[b][r].valid
         & !(link_write[b].valid & link_write[b].row = r) then
        c.bank := b;
        c.row := r;
        release(c);
      end;
    end;
  end;
end;

startstate
begin
  undefine link_memory;
  undefine data_written;
  undefine store;
  undefine link_write;
  undefine head;
  undefine tail;
  undefine frame_cell;
  undefine expected;
  for b: Bank do
    for r: Row do
      owner[b][r] := FREE_POOL;
      store[b][r].valid := false;
    end;
    link_write[b].valid := false;
  end;
  undefine read_command;
  read_command.valid := false;
  undefine read_macro_out;
  read_macro_out.valid := false;
  undefine read_partition;
  read_partition.valid := false;
  undefine data_write;
  data_write.valid := false;
  undefine data_read;
  data_read.valid := false;

  -- an empty class has four read tails, so a splice goes to the heads
  for q: Chain do
    head[q].state := HEAD_EMPTY;
    tail[q].read := true;
  end;
  read_chain := 0;
  splice_chain := 0;
  backlog := 0;
  frame_length := 0;
  frame_index := 0;
  expected_count := 0;
end;

-- one clock cycle without a cell write
ruleset read: boolean do
  rule "idle write"
    !read | head[read_chain].state = HEAD_VALID
  ==>
  var no_bank: Bank;
  begin
    cycle(false, 0, no_bank, read);
  end;
endruleset;

-- one clock cycle with a cell write
ruleset length: 1..MAX_FRAME; bank: Bank; read: boolean do
  rule "write"
    bank_has_free_row(bank)
    & (frame_length = 0 -> length <= free_cells())
    & (frame_length != 0 -> length = 1)
    & (!read | (head[read_chain].state = HEAD_VALID & head[read_chain].cell.bank != bank))
  ==>
  begin
    cycle(true, length, bank, read);
  end;
endruleset;

function owned_by(who: Owner): 0..CELLS;
var count: 0..CELLS;
begin
  count := 0;
  for b: Bank do
    for r: Row do
      if owner[b][r] = who then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "the class queue owns exactly the queued cells"
  expected_count = backlog
  & owned_by(CLASS_QUEUE) = expected_count
  & (forall i: 0..CELLS-1 do
       i < expected_count ->
         (owner[expected[i].cell.bank][expected[i].cell.row] = CLASS_QUEUE
          & forall k: 0..CELLS-1 do
              (k < expected_count & k != i) -> expected[k].cell != expected[i].cell
            end)
     end);

invariant "the port chain owns exactly the written cells of its frame"
  owned_by(PORT_CHAIN) = frame_index
  & (forall i: FrameIndex do
       i < frame_index -> owner[frame_cell[i].bank][frame_cell[i].row] = PORT_CHAIN
     end);

invariant "a cell in flight waits only for a link write"
  forall b: Bank do
    forall r: Row do
      owner[b][r] = READ_IN_FLIGHT ->
        (store[b][r].valid | (link_write[b].valid & link_write[b].row = r))
    end
  end;

invariant "no link write is pending for a free cell"
  forall b: Bank do
    forall r: Row do
      owner[b][r] = FREE_POOL -> !store[b][r].valid
    end
  end;

invariant "a waiting head has exactly one link read in flight"
  forall q: Chain do
    head[q].state = HEAD_WAIT ->
      ((read_command.valid & !read_command.tagged & read_command.chain = q ? 1 : 0)
       + (read_macro_out.valid & !read_macro_out.tagged & read_macro_out.chain = q ? 1 : 0)
       + (read_partition.valid & !read_partition.tagged & read_partition.chain = q ? 1 : 0)) = 1
  end;
