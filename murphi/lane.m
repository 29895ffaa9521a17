-- Accumulation lane pipeline

-- Three links are the fewest that can add to one row on three cycles in a
-- row, because each link holds one credit. Rows expect 1 and 3 contributions.
const
  LINKS: 3;
  ROWS: 2;
  MAX_EXPECTED: 3;
  DATA_RANGE: 8;
  COUNT_RANGE: 4;

  -- The scheduler starts sums of one lane at least 4 cycles apart
  READ_GAP: 4;

  -- lane_done within 8 cycles of beat 0: 5 through the pipeline, one for each
  -- other link ahead in the rotation, and one for a sum read
  AGE_LIMIT: 7;

type
  Link: 0..LINKS-1;
  Row: 0..ROWS-1;
  Data: 0..DATA_RANGE-1;
  Count: 0..COUNT_RANGE-1;
  Expected: 1..MAX_EXPECTED;
  Tree: 0..1;
  Output: 0..1;
  Phase: 0..3;
  SumPhase: 0..4;
  Gap: 0..READ_GAP-1;
  Age: 0..AGE_LIMIT;

  -- Environment choices for one cycle
  Start: 0..ROWS;
  ReadChoice: 0..ROWS;
  Answer: enum {NO_ANSWER, ACCEPT, REFUSE};

  RowState: enum {FREE, COUNTING, COMPLETE, ACCEPTED};

  -- Phase 0 empty, 1 waits for beat 1, 2 waits for beat 2, 3 full
  Slot: record
    phase: Phase;
    row: Row;
    expected: Expected;
    value: Data;
    tree: Tree;
    output: Output;
  end;

  Word: record
    data: Data;
    count: Count;
    tree: Tree;
  end;

  -- Flags and bypass choice of the row, read at the pick
  Stage: record
    valid: boolean;
    link: Link;
    row: Row;
    live: boolean;
    held: boolean;
    writing: boolean;
    written: boolean;
  end;

  Write: record
    valid: boolean;
    row: Row;
    word: Word;
  end;

  Notice: record
    valid: boolean;
    row: Row;
    output: Output;
  end;

  Candidate: record
    valid: boolean;
    row: Row;
  end;

  Sum: record
    phase: SumPhase;
    row: Row;
    data: Data;
    count: Count;
  end;

  Spec: record
    state: RowState;
    word: Word;
    output: Output;
  end;

var
  -- Lane registers
  slot: array [Link] of Slot;
  rotate: Link;
  stage1: Stage;
  stage2: Write;
  stage3: Write;
  live: array [Row] of boolean;
  ready: array [Row] of boolean;
  queued: array [Row] of boolean;
  row_output: array [Row] of Output;
  candidate: Candidate;
  notice: Notice;
  lane_done: array [Link] of boolean;
  overrun: boolean;
  sum: Sum;

  -- Counter memories and their read output
  ram: array [Row] of Word;
  ram_out: Word;

  -- Environment and reference state
  credit: array [Link] of boolean;
  age: array [Link] of Age;
  spec: array [Row] of Spec;
  fresh: array [Row] of boolean;
  read_gap: Gap;
  expect: Word;

-- Expected count of each row's tree
function row_expected(r: Row): Expected;
begin
  return 1 + 2 * r;
end;

-- Contribution value from its link, a bit of its own
function contribution_value(l: Link): Data;
begin
  if l = 0 then
    return 1;
  elsif l = 1 then
    return 2;
  end;
  return 4;
end;

procedure reset_lane();
begin
  for l: Link do
    slot[l].phase := 0;
    undefine slot[l].row;
    undefine slot[l].expected;
    undefine slot[l].value;
    undefine slot[l].tree;
    undefine slot[l].output;
    lane_done[l] := false;
    credit[l] := true;
    age[l] := 0;
  end;
  rotate := 0;
  stage1.valid := false;
  undefine stage1.link;
  undefine stage1.row;
  undefine stage1.live;
  undefine stage1.held;
  undefine stage1.writing;
  undefine stage1.written;
  stage2.valid := false;
  undefine stage2.row;
  undefine stage2.word;
  stage3.valid := false;
  undefine stage3.row;
  undefine stage3.word;
  for r: Row do
    live[r] := false;
    ready[r] := false;
    queued[r] := false;
    undefine row_output[r];
    undefine ram[r];
    spec[r].state := FREE;
    fresh[r] := false;
    undefine spec[r].word;
    undefine spec[r].output;
  end;
  undefine ram_out;
  candidate.valid := false;
  undefine candidate.row;
  notice.valid := false;
  notice.row := 0;
  undefine notice.output;
  overrun := false;
  sum.phase := 0;
  undefine sum.row;
  undefine sum.data;
  undefine sum.count;
  read_gap := 0;
  undefine expect;
end;

startstate "reset"
begin
  reset_lane();
end;

-- Core reset at any time
rule "reset"
  true
==>
begin
  reset_lane();
end;

-- One clock cycle with the inputs chosen by the environment
ruleset start0: Start; start1: Start; start2: Start; read: ReadChoice; answer: Answer do
  rule "cycle"
    (start0 = 0 | credit[0])
    & (start1 = 0 | credit[1])
    & (start2 = 0 | credit[2])
    & (read = 0 | (read_gap = 0 & spec[read - 1].state = ACCEPTED))
    & (answer = NO_ANSWER | notice.valid)
  ==>
  var
    start: array [Link] of Start;
    pick_valid: boolean;
    pick: Link;
    link: Link;
    read_valid: boolean;
    read_row: Row;
    row: Row;
    base: Word;
    result: Word;
    added: boolean;
    dropped: boolean;
    complete: boolean;
    value: Data;
    next_candidate: Candidate;
    load_notice: boolean;
    next_out: Word;
    pick_stage: Stage;
  begin
    start[0] := start0;
    start[1] := start1;
    start[2] := start2;

    -- Check outputs against the reference
    for l: Link do
      if lane_done[l] then
        assert !credit[l] "lane_done without a contribution";
      end;
    end;
    if notice.valid then
      assert spec[notice.row].state = COMPLETE "notice for a row that is not complete";
      assert notice.output = spec[notice.row].output "notice with the wrong output";
    end;
    if sum.phase = 1 then
      assert ram_out.tree = expect.tree "sum beat 0 has the wrong tree";
    end;
    if sum.phase = 2 then
      assert sum.data = expect.data "sum beat 1 has the wrong data";
    end;
    if sum.phase = 3 then
      assert sum.count = expect.count "sum beat 2 has the wrong count";
    end;

    -- Add stage with bypass of the rows being written and written last cycle
    added := false;
    dropped := false;
    complete := false;
    undefine result;
    if stage1.valid then
      row := stage1.row;
      link := stage1.link;
      value := slot[link].value;
      if stage1.held then
        dropped := true;
      else
        if !stage1.live then
          base.data := 0;
          base.count := 0;
          base.tree := 0;
        elsif stage1.writing then
          base := stage2.word;
        elsif stage1.written then
          base := stage3.word;
        else
          base := ram_out;
        end;
        result.data := (base.data + value) % DATA_RANGE;
        result.count := (base.count + 1) % COUNT_RANGE;
        result.tree := slot[link].tree;
        complete := result.count = slot[link].expected;
        added := true;
      end;

      -- Reference: the contribution joins the row unless its sum has not left
      if spec[row].state = COMPLETE | spec[row].state = ACCEPTED then
        assert dropped "contribution added to a row whose sum has not left";
      else
        assert added "contribution dropped from a free or counting row";
        if spec[row].state = FREE then
          spec[row].word.data := value;
          spec[row].word.count := 1;
        else
          spec[row].word.data := (spec[row].word.data + value) % DATA_RANGE;
          spec[row].word.count := (spec[row].word.count + 1) % COUNT_RANGE;
        end;
        spec[row].word.tree := slot[link].tree;
        assert result = spec[row].word "row holds the wrong sum";
        if spec[row].word.count = slot[link].expected then
          spec[row].state := COMPLETE;
          spec[row].output := slot[link].output;
        else
          spec[row].state := COUNTING;
        end;
      end;
    end;

    -- Pick a full slot in rotating order unless a sum read takes the port
    pick_valid := false;
    undefine pick;
    if read = 0 then
      for i: Link do
        link := (rotate + i) % LINKS;
        if !pick_valid & slot[link].phase = 3 & !(stage1.valid & stage1.link = link) then
          pick_valid := true;
          pick := link;
        end;
      end;
    end;

    -- Read the counter memories
    read_valid := read != 0 | pick_valid;
    if read != 0 then
      read_row := read - 1;
      assert sum.phase = 0 | sum.phase = 4 "sum read while the last one is still returning";
      assert queued[read_row] "sum read of a row that is not queued";
    elsif pick_valid then
      read_row := slot[pick].row;
    else
      undefine read_row;
    end;
    if read_valid & !isundefined(ram[read_row].data) then
      next_out := ram[read_row];
    else
      undefine next_out;
    end;

    -- Read the picked row's flags with the add stage's update forwarded, and choose its bypass
    pick_stage.valid := pick_valid;
    if pick_valid then
      row := slot[pick].row;
      pick_stage.link := pick;
      pick_stage.row := row;
      pick_stage.live := live[row] | (added & stage1.row = row);
      pick_stage.held := ready[row] | queued[row] | (complete & stage1.row = row);
      pick_stage.writing := added & stage1.row = row;
      pick_stage.written := stage2.valid & stage2.row = row;
    else
      undefine pick_stage.link;
      undefine pick_stage.row;
      undefine pick_stage.live;
      undefine pick_stage.held;
      undefine pick_stage.writing;
      undefine pick_stage.written;
    end;

    -- Pick the next row to offer
    next_candidate.valid := false;
    undefine next_candidate.row;
    for i: 1..ROWS do
      row := (notice.row + i) % ROWS;
      if !next_candidate.valid & ready[row] & !(notice.valid & row = notice.row) then
        next_candidate.valid := true;
        next_candidate.row := row;
      end;
    end;
    load_notice := (!notice.valid | answer != NO_ANSWER) & candidate.valid
      & !(notice.valid & candidate.row = notice.row);

    -- Reference: accept and sum read
    if answer = ACCEPT then
      spec[notice.row].state := ACCEPTED;
    end;
    if read != 0 then
      expect := spec[read_row].word;
      spec[read_row].state := FREE;
      undefine spec[read_row].word;
      undefine spec[read_row].output;
    end;

    -- Clock edge: sum beats
    if sum.phase = 1 then
      sum.data := ram_out.data;
      sum.count := ram_out.count;
    end;
    if read != 0 then
      sum.phase := 1;
      sum.row := read_row;
    elsif sum.phase = 4 then
      sum.phase := 0;
      undefine sum.row;
      undefine sum.data;
      undefine sum.count;
      undefine expect;
    elsif sum.phase != 0 then
      sum.phase := sum.phase + 1;
    end;

    -- Clock edge: counter memories, whose read took the old word
    if stage2.valid then
      ram[stage2.row] := stage2.word;
    end;

    -- Forget a row once it is read out, and the read output after a cycle
    -- without a read, so that any later use of either reads an undefined value
    if read != 0 then
      undefine ram[read_row];
    end;
    ram_out := next_out;

    -- Clock edge: row flags
    for r: Row do
      fresh[r] := false;
    end;
    if added then
      live[stage1.row] := true;
      if complete then
        ready[stage1.row] := true;
        fresh[stage1.row] := true;
        row_output[stage1.row] := slot[stage1.link].output;
      end;
    end;
    if answer = ACCEPT then
      ready[notice.row] := false;
      queued[notice.row] := true;
    end;
    if read != 0 then
      live[read_row] := false;
      queued[read_row] := false;
      undefine row_output[read_row];
    end;

    -- Clock edge: notice and candidate
    if load_notice then
      notice.valid := true;
      notice.row := candidate.row;
      notice.output := row_output[candidate.row];
    elsif answer = ACCEPT then
      notice.valid := false;
      undefine notice.output;
    end;
    candidate := next_candidate;

    -- Clock edge: credits and overrun
    for l: Link do
      if lane_done[l] then
        credit[l] := true;
        age[l] := 0;
      elsif !credit[l] then
        assert age[l] < AGE_LIMIT "contribution not consumed in time";
        age[l] := age[l] + 1;
      end;
      lane_done[l] := (added | dropped) & stage1.link = l;
    end;
    overrun := dropped;

    -- Clock edge: pipeline
    stage3 := stage2;
    stage2.valid := added;
    if added then
      stage2.row := stage1.row;
      stage2.word := result;
    else
      undefine stage2.row;
      undefine stage2.word;
    end;
    if !stage3.valid then
      undefine stage3.row;
      undefine stage3.word;
    end;
    if stage1.valid then
      slot[stage1.link].phase := 0;
      undefine slot[stage1.link].row;
      undefine slot[stage1.link].expected;
      undefine slot[stage1.link].value;
      undefine slot[stage1.link].tree;
      undefine slot[stage1.link].output;
    end;
    stage1 := pick_stage;
    if pick_valid then
      rotate := (pick + 1) % LINKS;
    end;

    -- Clock edge: input slots take the beats of each link
    for l: Link do
      if slot[l].phase = 1 | slot[l].phase = 2 then
        slot[l].phase := slot[l].phase + 1;
      end;
      if start[l] != 0 then
        assert slot[l].phase = 0 "contribution arrives at a full slot";
        slot[l].phase := 1;
        slot[l].row := start[l] - 1;
        slot[l].expected := row_expected(start[l] - 1);
        slot[l].value := contribution_value(l);
        slot[l].tree := l % 2;
        slot[l].output := (l + 1) % 2;
        credit[l] := false;
      end;
    end;

    -- Environment: space the sum reads
    if read != 0 then
      read_gap := READ_GAP - 1;
    elsif read_gap != 0 then
      read_gap := read_gap - 1;
    end;
  end;
end;

-- Row flags match the reference
invariant "live flag"
  forall r: Row do live[r] = (spec[r].state != FREE) end;

invariant "ready flag"
  forall r: Row do ready[r] = (spec[r].state = COMPLETE) end;

invariant "queued flag"
  forall r: Row do queued[r] = (spec[r].state = ACCEPTED) end;

invariant "row output"
  forall r: Row do
    (spec[r].state = COMPLETE | spec[r].state = ACCEPTED) -> row_output[r] = spec[r].output
  end;

-- Every ready row is offered or waits as the candidate from its second cycle on
invariant "ready rows offered"
  forall r: Row do
    (ready[r] & !fresh[r] & !(notice.valid & notice.row = r)) -> candidate.valid
  end;
