#!/usr/bin/env python3
"""Record builder write schedule over every block stream that the framer can see."""

import argparse
import sys
from collections import deque

# Block kinds: S start, D data, T terminate, I idle, ordered set or error
KINDS = "SDTI"

# A 257b block gives four 66b blocks on consecutive cycles, and the next comes at least this many cycles later
GROUP_SPACING = 8


def step(state, block, records, statuses):
    """One cycle of the framer and the builder. An entry is (word 2, word 0 written, word 3 written, age,
    header fields), word 2 being L (live next cycle), H (held), Z (zero, waiting) or D (written)."""
    in_frame, has_data, entries, hold_busy, live, position, gap, close_before, crowded = state
    events = set()

    # Frame the block
    close = False
    fields = False
    if block is not None:
        if in_frame and block in "SIT":
            close = True
            fields = has_data or block == "T"
        if block == "S":
            in_frame, has_data = True, False
        elif block in "IT":
            in_frame = False
        elif block == "D" and in_frame:
            has_data = True
    if close and close_before:
        events.add("consecutive")
        crowded = True

    # Take the record, or refuse it
    entries = [list(entry) for entry in entries]
    accept = False
    if close:
        if len(entries) == records or sum(1 for entry in entries if not entry[2]) == statuses:
            events.add("refused")
            if not crowded:
                events.add("refused outside a crowded run")
        elif live and entries[-1][4] and hold_busy:
            events.add("second held word")
        else:
            accept = True

    # Write one word: word 1 of a new record, word 2 of the last one, or the oldest record's waiting words
    if accept:
        if live:
            last = entries[-1]
            if last[4]:
                last[0] = "H"
                hold_busy = True
            else:
                last[0] = "Z"
        entries.append(["L", False, False, 0, fields])
    elif live:
        entries[-1][0] = "D"
    elif entries:
        head = entries[0]
        if head[0] in "HZ":
            if head[0] == "H":
                hold_busy = False
            head[0] = "D"
        elif not head[2] and head[3] >= 3:
            head[2] = True
        elif not head[1]:
            head[1] = True
        if head[0] == "D" and head[1] and head[2]:
            entries.pop(0)
    for entry in entries:
        entry[3] += 1
    wait = max([entry[3] for entry in entries if not entry[1]], default=0)
    if not entries:
        crowded = False

    # Step through the 257b block and the gap after it
    if position < 3 and block is not None:
        position += 1
    elif block is not None:
        position = 4
        gap = 0
    else:
        gap = min(gap + 1, GROUP_SPACING - 4)
    state = (in_frame, has_data, tuple(tuple(entry) for entry in entries), hold_busy, accept, position, gap, close,
             crowded)
    return state, events, wait


def blocks_allowed(state):
    position, gap = state[5], state[6]
    if 1 <= position < 4:
        return list(KINDS)
    if position == 4 and gap < GROUP_SPACING - 4:
        return [None]
    return [None] + list(KINDS)


def search(records, statuses, sparse):
    start = (False, False, (), False, False, 4, GROUP_SPACING - 4, False, False)
    seen = {start}
    queue = deque([start])
    events = set()
    most_records = 0
    most_statuses = 0
    longest_wait = 0
    while queue:
        state = queue.popleft()
        for block in blocks_allowed(state):
            current = state[:5] + (0,) + state[6:] if (block is not None and state[5] == 4) else state
            following, found, wait = step(current, block, records, statuses)
            if sparse and "consecutive" in found:
                continue
            events |= found
            longest_wait = max(longest_wait, wait)
            most_records = max(most_records, len(following[2]))
            most_statuses = max(most_statuses, sum(1 for entry in following[2] if not entry[2]))
            if following not in seen:
                seen.add(following)
                queue.append(following)
    return len(seen), events, most_records, most_statuses, longest_wait


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", type=int, default=3, help="records the builder holds")
    parser.add_argument("--statuses", type=int, default=2, help="records it holds with the status word waiting")
    args = parser.parse_args()

    failed = False
    for sparse, name in ((True, "closes at least two cycles apart"), (False, "every stream, lone start blocks too")):
        print(f"Searching {name}, {args.records} records, {args.statuses} status words", flush=True)
        states, events, most_records, most_statuses, longest_wait = search(args.records, args.statuses, sparse)
        print(f"  {states} states, at most {most_records} records and {most_statuses} status words held, "
              f"a timestamp waits at most {longest_wait} cycles, events: {', '.join(sorted(events)) or 'none'}")
        if sparse and "refused" in events:
            print("  FAIL: a record is refused although no two frames closed on consecutive cycles")
            failed = True
        if {"refused outside a crowded run", "second held word"} & events:
            print("  FAIL: a record is refused, or a second word held, outside a crowded run")
            failed = True
        if longest_wait + 21 > 63:
            print("  FAIL: a timestamp waits too long for its six low bits")
            failed = True
    print("SCHEDULE SEARCH FAIL" if failed else "SCHEDULE SEARCH PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
