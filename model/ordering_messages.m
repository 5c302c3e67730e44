-- ============================================================================
-- ordering_messages.m
-- Ordering protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and fault switches
-- ----------------------------------------------------------------------------
const
  SOURCES              : 2;
  ORDER_DEPTH          : 2;

  -- One line more than entries, so that a full table holds a request
  -- whose own line is free.
  LINES                : ORDER_DEPTH + 1;
  SLOTS                : SOURCES * ORDER_DEPTH;

  -- The source sends without comparing against its own table.
  BUG_NO_HOLD          : false;

  -- The source frees the entry when the home accepts the request.
  BUG_FREE_ON_DELIVERY : false;

type
  Source  : scalarset(SOURCES);
  Line    : scalarset(LINES);
  Entry   : 0..ORDER_DEPTH-1;
  Slot    : scalarset(SLOTS);
  Ahead   : 0..SLOTS;
  Kind    : enum { REQUEST, COMPLETION };

  TableEntry : record
    valid : boolean;
    line  : Line;
  end;

  -- A completion carries only the tag, and line rides along as a check value.
  Message : record
    kind   : Kind;
    source : Source;
    tag    : Entry;
    line   : Line;
    ahead  : Ahead;
  end;

  Accepted : record
    source : Source;
    tag    : Entry;
    line   : Line;
  end;

var
  table   : array [Source] of array [Entry] of TableEntry;
  waiting : array [Source] of Line;
  network : array [Slot] of Message;
  home    : array [Slot] of Accepted;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function table_full(s : Source) : boolean;
begin
  return forall e : Entry do table[s][e].valid endforall;
end;

function line_outstanding(s : Source; l : Line) : boolean;
begin
  return exists e : Entry do table[s][e].valid & table[s][e].line = l endexists;
end;

function network_free() : boolean;
begin
  return exists k : Slot do isundefined(network[k].kind) endexists;
end;

function home_free() : boolean;
begin
  return exists k : Slot do isundefined(home[k].tag) endexists;
end;

procedure send(m : Message);
begin
  for k : Slot do
    if isundefined(network[k].kind) then
      network[k] := m;
      return;
    endif;
  endfor;
  error "network overflow";
end;

procedure accept(a : Accepted);
begin
  for k : Slot do
    if isundefined(home[k].tag) then
      home[k] := a;
      return;
    endif;
  endfor;
  error "home overflow";
end;

procedure free_entry(s : Source; e : Entry);
begin
  table[s][e].valid := false;
  undefine table[s][e].line;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for s : Source do
    for e : Entry do
      free_entry(s, e);
    endfor;
  endfor;
  undefine waiting;
  undefine network;
  undefine home;
end;

-- ----------------------------------------------------------------------------
-- Core offers a request
-- ----------------------------------------------------------------------------
ruleset s : Source; l : Line do
  rule "core offers request"
    isundefined(waiting[s])
  ==>
  begin
    waiting[s] := l;
  end;
end;

-- ----------------------------------------------------------------------------
-- Source allocates and sends
-- ----------------------------------------------------------------------------
ruleset s : Source do
  rule "source sends request"
    !isundefined(waiting[s])
    & (BUG_NO_HOLD | !line_outstanding(s, waiting[s]))
    & !table_full(s)
    & network_free()
  ==>
  var
    e : Entry;
    m : Message;
  begin
    e := 0;
    while table[s][e].valid do
      e := e + 1;
    endwhile;

    table[s][e].valid := true;
    table[s][e].line  := waiting[s];

    -- ahead counts the older requests of this source and line still in flight
    m.kind   := REQUEST;
    m.source := s;
    m.tag    := e;
    m.line   := waiting[s];
    m.ahead  := 0;
    for k : Slot do
      if !isundefined(network[k].kind) then
        if network[k].kind = REQUEST
           & network[k].source = s
           & network[k].line = waiting[s] then
          m.ahead := m.ahead + 1;
        endif;
      endif;
    endfor;
    send(m);

    undefine waiting[s];
  end;
end;

-- ----------------------------------------------------------------------------
-- Network delivers any message in flight
-- ----------------------------------------------------------------------------
ruleset k : Slot do
  rule "home accepts request"
    !isundefined(network[k].kind)
    & network[k].kind = REQUEST
    & home_free()
  ==>
  var
    m : Message;
    a : Accepted;
  begin
    m := network[k];
    undefine network[k];

    assert !(exists j : Slot do
               !isundefined(home[j].tag)
               & home[j].source = m.source
               & home[j].line = m.line
             endexists)
      "second request of one source to one line at the home";
    assert m.ahead = 0 "requests of one source to one line out of order";

    for j : Slot do
      if !isundefined(network[j].kind) then
        if network[j].kind = REQUEST
           & network[j].source = m.source
           & network[j].line = m.line then
          network[j].ahead := network[j].ahead - 1;
        endif;
      endif;
    endfor;

    a.source := m.source;
    a.tag    := m.tag;
    a.line   := m.line;
    accept(a);

    if BUG_FREE_ON_DELIVERY then
      free_entry(m.source, m.tag);
    endif;
  end;

  rule "source takes completion"
    !isundefined(network[k].kind)
    & network[k].kind = COMPLETION
  ==>
  var
    m : Message;
  begin
    m := network[k];
    undefine network[k];

    assert table[m.source][m.tag].valid "completion for an entry that is not valid";
    assert table[m.source][m.tag].line = m.line "completion frees another request's entry";
    free_entry(m.source, m.tag);
  end;
end;

-- ----------------------------------------------------------------------------
-- Slice completes in any order
-- ----------------------------------------------------------------------------
ruleset k : Slot do
  rule "slice completes"
    !isundefined(home[k].tag)
    & network_free()
  ==>
  var
    m : Message;
  begin
    m.kind   := COMPLETION;
    m.source := home[k].source;
    m.tag    := home[k].tag;
    m.line   := home[k].line;
    undefine m.ahead;
    undefine home[k];
    send(m);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one valid entry per line and source"
  forall s : Source do
    forall e : Entry do
      forall f : Entry do
        e = f
        | !table[s][e].valid
        | !table[s][f].valid
        | table[s][e].line != table[s][f].line
      endforall
    endforall
  endforall;

liveness "every request completes"
  forall s : Source do
    isundefined(waiting[s])
    & forall e : Entry do !table[s][e].valid endforall
  endforall
  & forall k : Slot do
      isundefined(network[k].kind) & isundefined(home[k].tag)
    endforall;
