-- Link credits and ready handshake

const
  LINKS: 2;
  GRANT: 1;
  SLOTS: 3;
  SEQUENCES: 3;
  DEPTH: 6;

  -- Rules under check. Clear one to see what fails without it
  HOLD_READY_LOW: true;
  EGRESS_OBEYS_OWN_READY: true;
  RESERVE_OWED: true;
  RESERVE_CLOSED_LINKS: true;

type
  Link: scalarset(LINKS);
  Slot: scalarset(SLOTS);
  Count: 0..GRANT;
  Sequence: 0..SEQUENCES-1;
  Position: 0..DEPTH-1;
  Length: 0..DEPTH;
  Phase: enum {DOWN, UP};
  Kind: enum {HEADER, TAIL, CREDIT, READY_HIGH, READY_LOW};

  Message: record
    kind: Kind;
    sequence: Sequence;
    stale: boolean;
  end;

  Channel: record
    items: array [Position] of Message;
    length: Length;
  end;

  -- Egress of one neighbour engine
  Sender: record
    phase: Phase;
    far_ready: boolean;
    credits: Count;
    in_packet: boolean;
    next_sequence: Sequence;
  end;

  -- Ingress state of one link at the receiving engine
  Ingress: record
    far_ready: boolean;
    far_credits: Count;
    owed: Count;
    holding: Count;
    in_packet: boolean;
    packet_sequence: Sequence;
    expected: Sequence;
  end;

  Entry: record
    used: boolean;
    holds_credit: boolean;
    link: Link;
  end;

var
  receiver_phase: Phase;
  ingress: array [Link] of Ingress;
  slots: array [Slot] of Entry;
  sender: array [Link] of Sender;

  -- Beats and the sender's ready; credits and the receiver's ready
  forward: array [Link] of Channel;
  backward: array [Link] of Channel;


-- Channel operations

procedure send(var channel: Channel; kind: Kind);
begin
  if channel.length = DEPTH then
    error "channel full, raise DEPTH";
  endif;
  undefine channel.items[channel.length];
  channel.items[channel.length].kind := kind;
  channel.items[channel.length].stale := false;
  channel.length := channel.length + 1;
end;

procedure take(var channel: Channel);
begin
  for i: Position do
    if i + 1 < channel.length then
      channel.items[i] := channel.items[i + 1];
    endif;
  endfor;
  channel.length := channel.length - 1;
  undefine channel.items[channel.length];
end;

-- Mark what the far end sent before it saw this end go down
procedure mark_stale(var channel: Channel);
begin
  for i: Position do
    if i < channel.length then
      if channel.items[i].kind != READY_HIGH & channel.items[i].kind != READY_LOW then
        channel.items[i].stale := true;
      endif;
    endif;
  endfor;
end;

function holds(channel: Channel; kind: Kind): boolean;
begin
  return exists i: Position do i < channel.length & channel.items[i].kind = kind endexists;
end;

function number(channel: Channel; kind: Kind): Length;
var result: Length;
begin
  result := 0;
  for i: Position do
    if i < channel.length then
      if channel.items[i].kind = kind then
        result := result + 1;
      endif;
    endif;
  endfor;
  return result;
end;

function holds_stale(channel: Channel): boolean;
begin
  return exists i: Position do i < channel.length & channel.items[i].stale endexists;
end;


-- Link state

function sender_open(l: Link): boolean;
begin
  return sender[l].far_ready & (sender[l].phase = UP | !EGRESS_OBEYS_OWN_READY);
end;

function receiver_open(l: Link): boolean;
begin
  return ingress[l].far_ready & receiver_phase = UP;
end;

function free_slots(): 0..SLOTS;
var result: 0..SLOTS;
begin
  result := 0;
  for s: Slot do
    if !slots[s].used then
      result := result + 1;
    endif;
  endfor;
  return result;
end;

function held_slots(l: Link): 0..SLOTS;
var result: 0..SLOTS;
begin
  result := 0;
  for s: Slot do
    if slots[s].used then
      if slots[s].holds_credit & slots[s].link = l then
        result := result + 1;
      endif;
    endif;
  endfor;
  return result;
end;

function in_flight(l: Link): Length;
begin
  return number(forward[l], TAIL) + (sender[l].in_packet ? 1 : 0);
end;

-- Slots kept free for credits that may still bring a packet
function reserved(): 0..LINKS*GRANT;
var result: 0..LINKS*GRANT;
begin
  result := 0;
  for l: Link do
    if receiver_open(l) then
      result := result + ingress[l].far_credits;
      if RESERVE_OWED then
        result := result + ingress[l].owed;
      endif;
    elsif RESERVE_CLOSED_LINKS & receiver_phase = UP then
      result := result + GRANT - ingress[l].holding;
    endif;
  endfor;
  return result;
end;

-- Ready stays low until the link has drained both ways.  Without the hold
-- it still waits for the far end to see the fall, which bounds the channels.
function sender_may_rise(l: Link): boolean;
begin
  return !holds(forward[l], READY_LOW) & (!HOLD_READY_LOW | !holds_stale(backward[l]));
end;

function receiver_may_rise(): boolean;
begin
  return forall l: Link do
    !holds(backward[l], READY_LOW) & (!HOLD_READY_LOW | !holds_stale(forward[l]))
  endforall;
end;

procedure close_sender(l: Link);
begin
  cover "sender cuts a packet" sender[l].in_packet;
  sender[l].credits := 0;
  sender[l].in_packet := false;
end;

procedure open_receiver(l: Link);
begin
  cover "grant less held credits" ingress[l].holding > 0;
  ingress[l].far_credits := 0;
  ingress[l].owed := GRANT - ingress[l].holding;
  ingress[l].in_packet := false;
  undefine ingress[l].packet_sequence;
  ingress[l].expected := sender[l].next_sequence;
end;

procedure close_receiver(l: Link);
begin
  cover "receiver discards a partial packet" ingress[l].in_packet;
  ingress[l].far_credits := 0;
  ingress[l].owed := 0;
  ingress[l].in_packet := false;
  undefine ingress[l].packet_sequence;
  undefine ingress[l].expected;
end;

procedure owe_credit(l: Link);
begin
  if ingress[l].owed = GRANT then
    error "receiver owes more credits than the grant";
  endif;
  ingress[l].owed := ingress[l].owed + 1;
end;


startstate "all engines in reset"
begin
  undefine ingress;
  undefine slots;
  undefine sender;
  undefine forward;
  undefine backward;

  receiver_phase := DOWN;
  for s: Slot do
    slots[s].used := false;
  endfor;

  for l: Link do
    sender[l].phase := DOWN;
    sender[l].far_ready := false;
    sender[l].credits := 0;
    sender[l].in_packet := false;
    sender[l].next_sequence := 0;

    ingress[l].far_ready := false;
    ingress[l].far_credits := 0;
    ingress[l].owed := 0;
    ingress[l].holding := 0;
    ingress[l].in_packet := false;

    forward[l].length := 0;
    backward[l].length := 0;
  endfor;
endstartstate;


-- Neighbour engines

ruleset l: Link do

  rule "sender is reset"
    sender[l].phase = UP
  ==>
  begin
    close_sender(l);
    sender[l].phase := DOWN;
    send(forward[l], READY_LOW);
  endrule;

  rule "sender is disabled"
    sender[l].phase = UP
  ==>
  begin
    if EGRESS_OBEYS_OWN_READY then
      close_sender(l);
    endif;
    sender[l].phase := DOWN;
    send(forward[l], READY_LOW);
  endrule;

  rule "sender is enabled"
    sender[l].phase = DOWN & sender_may_rise(l)
  ==>
  begin
    sender[l].phase := UP;
    send(forward[l], READY_HIGH);
  endrule;

  rule "sender starts a packet"
    sender_open(l) & !sender[l].in_packet & sender[l].credits > 0
  ==>
  begin
    sender[l].credits := sender[l].credits - 1;
    send(forward[l], HEADER);
    forward[l].items[forward[l].length - 1].sequence := sender[l].next_sequence;
    sender[l].next_sequence := (sender[l].next_sequence + 1) % SEQUENCES;
    sender[l].in_packet := true;
  endrule;

  rule "sender ends a packet"
    sender_open(l) & sender[l].in_packet
  ==>
  begin
    send(forward[l], TAIL);
    sender[l].in_packet := false;
  endrule;

  rule "sender takes a message"
    backward[l].length > 0
  ==>
  var message: Message;
  begin
    message := backward[l].items[0];
    take(backward[l]);

    switch message.kind
    case CREDIT:
      if sender_open(l) then
        if sender[l].credits = GRANT then
          error "sender holds more credits than the grant";
        endif;
        sender[l].credits := sender[l].credits + 1;
      elsif sender[l].phase = UP then
        error "credit while the receiver's ready is low";
      else
        cover "sender drops a stale credit" message.stale;
      endif;

    case READY_HIGH:
      if sender[l].far_ready then
        error "ready rose twice";
      endif;
      sender[l].far_ready := true;

    case READY_LOW:
      if !sender[l].far_ready then
        error "ready fell twice";
      endif;
      sender[l].far_ready := false;
      close_sender(l);
      mark_stale(forward[l]);

    else
      error "beat sent toward the sender";
    endswitch;
  endrule;

endruleset;


-- Receiving engine

rule "receiver is reset"
  receiver_phase = UP | exists s: Slot do slots[s].used endexists
==>
begin
  for l: Link do
    if receiver_phase = UP then
      send(backward[l], READY_LOW);
    endif;
    close_receiver(l);
    ingress[l].holding := 0;
  endfor;
  receiver_phase := DOWN;
  for s: Slot do
    slots[s].used := false;
    undefine slots[s].holds_credit;
    undefine slots[s].link;
  endfor;
endrule;

rule "receiver is disabled"
  receiver_phase = UP
==>
begin
  for l: Link do
    send(backward[l], READY_LOW);
    close_receiver(l);
  endfor;
  receiver_phase := DOWN;
endrule;

rule "receiver is enabled"
  receiver_phase = DOWN & receiver_may_rise()
==>
begin
  receiver_phase := UP;
  for l: Link do
    send(backward[l], READY_HIGH);
    if ingress[l].far_ready then
      open_receiver(l);
    endif;
  endfor;
endrule;

ruleset s: Slot do
  rule "packet leaves the buffer"
    slots[s].used
  ==>
  var l: Link;
  begin
    if slots[s].holds_credit then
      l := slots[s].link;
      ingress[l].holding := ingress[l].holding - 1;
      if receiver_open(l) then
        owe_credit(l);
      else
        cover "held packet leaves while its link is down" true;
      endif;
    endif;
    slots[s].used := false;
    undefine slots[s].holds_credit;
    undefine slots[s].link;
  endrule;
endruleset;

ruleset l: Link do

  rule "receiver returns a credit"
    receiver_open(l) & ingress[l].owed > 0
  ==>
  begin
    ingress[l].owed := ingress[l].owed - 1;
    ingress[l].far_credits := ingress[l].far_credits + 1;
    send(backward[l], CREDIT);
  endrule;

  rule "receiver takes a message"
    forward[l].length > 0
    & !(forward[l].items[0].kind = TAIL & receiver_open(l) & ingress[l].in_packet)
  ==>
  var message: Message;
  begin
    message := forward[l].items[0];
    take(forward[l]);

    switch message.kind
    case HEADER:
      if receiver_open(l) then
        if ingress[l].in_packet then
          error "header inside a packet";
        endif;
        if ingress[l].far_credits = 0 then
          error "packet without a credit";
        endif;
        if message.sequence != ingress[l].expected then
          error "packet lost, repeated or out of order";
        endif;
        ingress[l].in_packet := true;
        ingress[l].packet_sequence := message.sequence;
      elsif receiver_phase = UP then
        error "beat while the sender's ready is low";
      else
        cover "receiver drops a stale beat" message.stale;
      endif;

    case TAIL:
      if receiver_open(l) then
        error "tail outside a packet";
      elsif receiver_phase = UP then
        error "beat while the sender's ready is low";
      endif;

    case READY_HIGH:
      if ingress[l].far_ready then
        error "ready rose twice";
      endif;
      ingress[l].far_ready := true;
      if receiver_phase = UP then
        open_receiver(l);
      endif;

    case READY_LOW:
      if !ingress[l].far_ready then
        error "ready fell twice";
      endif;
      if receiver_open(l) then
        close_receiver(l);
      endif;
      ingress[l].far_ready := false;
      mark_stale(backward[l]);

    else
      error "credit sent toward the receiver";
    endswitch;
  endrule;

endruleset;

-- Write a whole packet, returning its credit at once or holding it
ruleset l: Link; s: Slot; early: boolean do
  rule "receiver writes a packet"
    forward[l].length > 0 & forward[l].items[0].kind = TAIL
    & receiver_open(l) & ingress[l].in_packet
    & (!slots[s].used | free_slots() = 0)
    & (!early | free_slots() - 1 >= reserved())
  ==>
  begin
    take(forward[l]);
    if slots[s].used then
      error "a slot would hold two packets";
    endif;

    ingress[l].far_credits := ingress[l].far_credits - 1;
    slots[s].used := true;
    slots[s].holds_credit := !early;
    slots[s].link := l;
    if early then
      cover "credit returns at once" true;
      owe_credit(l);
    else
      ingress[l].holding := ingress[l].holding + 1;
    endif;

    ingress[l].in_packet := false;
    undefine ingress[l].packet_sequence;
    ingress[l].expected := (ingress[l].expected + 1) % SEQUENCES;
  endrule;
endruleset;


-- Properties

invariant "credits are conserved while the link is up"
  forall l: Link do
    (sender_open(l) & receiver_open(l)
     & !holds(forward[l], READY_LOW) & !holds(forward[l], READY_HIGH)
     & !holds(backward[l], READY_LOW) & !holds(backward[l], READY_HIGH))
    ->
    (ingress[l].far_credits = sender[l].credits + number(backward[l], CREDIT) + in_flight(l)
     & ingress[l].far_credits + ingress[l].holding + ingress[l].owed = GRANT)
  endforall;

invariant "held credits match the buffer"
  forall l: Link do ingress[l].holding = held_slots(l) endforall;

cover "a sender holds its whole grant"
  exists l: Link do sender[l].credits = GRANT endexists;

cover "buffer full" free_slots() = 0;

liveness "every link can always carry another packet"
  forall l: Link do sender_open(l) & receiver_open(l) & sender[l].credits > 0 endforall;
