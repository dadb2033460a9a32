#!/usr/bin/env python3
"""Writes handshake_invariants.svh, the invariants of the FIFO reset handshake for fifo_reset_check."""

import itertools
import re
import subprocess
import sys
from collections import deque
from pathlib import Path

WRITE = ['write_in_reset', 'write_request', 'write_acknowledge', 'write_settled_1', 'write_settled_2',
         'write_armed', 'write_read_request_1', 'write_read_request_seen', 'write_read_acknowledge_1',
         'write_read_acknowledge_seen']
READ = ['read_in_reset', 'read_request', 'read_acknowledge', 'read_settled_1', 'read_settled_2',
        'read_armed', 'read_write_acknowledge_late', 'read_write_request_1', 'read_write_request_seen',
        'read_write_acknowledge_1', 'read_write_acknowledge_seen']
# the read side has cleared since the last write reset, and read edges since it (1 or more, 2 or more)
WRITE_BOOKKEEPING = ['read_cleared', 'read_edges_after_write_reset_1', 'read_edges_after_write_reset_2']
READ_BOOKKEEPING = ['write_cleared', 'write_edges_after_read_reset_1', 'write_edges_after_read_reset_2']
NAMES = WRITE + READ + WRITE_BOOKKEEPING + READ_BOOKKEEPING


# logic that works on 0/1 values and on SMT terms alike
class Concrete:
    true, false = 1, 0

    @staticmethod
    def conj(*x):
        return int(all(x))

    @staticmethod
    def disj(*x):
        return int(any(x))

    @staticmethod
    def neg(x):
        return 1 - x

    @staticmethod
    def mux(c, a, b):
        return a if c else b


class Symbolic:
    true, false = 'true', 'false'

    @staticmethod
    def conj(*x):
        return '(and %s)' % ' '.join(x)

    @staticmethod
    def disj(*x):
        return '(or %s)' % ' '.join(x)

    @staticmethod
    def neg(x):
        return '(not %s)' % x

    @staticmethod
    def mux(c, a, b):
        return '(ite %s %s %s)' % (c, a, b)


# one side's flops at an edge of its clock, as in the RTL
def side_edge(L, s, own, other, late, release):
    g = lambda n: s[own + n]
    request_seen = g('_%s_request_seen' % other)
    acknowledge_seen = g('_%s_acknowledge_seen' % other)
    next_value = {
        '_settled_1': L.true,
        '_settled_2': g('_settled_1'),
        '_armed': L.disj(g('_armed'), L.conj(g('_settled_2'), L.neg(acknowledge_seen))),
        '_request': L.conj(g('_request'), L.neg(L.conj(g('_armed'), acknowledge_seen))),
        '_acknowledge': L.disj(L.conj(request_seen, L.neg(acknowledge_seen)),
                               L.conj(g('_request'), L.neg(g('_armed')), g('_settled_2'), acknowledge_seen)),
        '_%s_request_1' % other: s[other + '_request'],
        '_%s_request_seen' % other: g('_%s_request_1' % other),
        '_%s_acknowledge_1' % other: s[other + '_acknowledge'],
        '_%s_acknowledge_seen' % other: g('_%s_acknowledge_1' % other),
    }
    if late:
        next_value['_%s_acknowledge_late' % other] = acknowledge_seen
    t = dict(s)
    for name, value in next_value.items():
        # the release edge leaves every flop at its reset value
        t[own + name] = L.mux(g('_in_reset'), s[own + name], value)
    # an edge while the reset input is still low keeps the side in reset
    if release:
        t[own + '_in_reset'] = L.false
    return t


def write_edge(L, s, release=True):
    t = side_edge(L, s, 'write', 'read', False, release)
    t['write_cleared'] = L.disj(s['write_cleared'],
                                L.conj(L.neg(s['write_in_reset']), s['write_read_request_seen']))
    t['write_edges_after_read_reset_2'] = s['write_edges_after_read_reset_1']
    t['write_edges_after_read_reset_1'] = L.true
    return t


def read_edge(L, s, release=True):
    t = side_edge(L, s, 'read', 'write', True, release)
    t['read_cleared'] = L.disj(s['read_cleared'],
                               L.conj(L.neg(s['read_in_reset']), s['read_write_request_seen']))
    t['read_edges_after_write_reset_2'] = s['read_edges_after_write_reset_1']
    t['read_edges_after_write_reset_1'] = L.true
    return t


def both_edges(L, s, write_release, read_release):
    w = write_edge(L, s, write_release)
    r = read_edge(L, s, read_release)
    t = dict(s)
    for name in WRITE + READ_BOOKKEEPING:
        t[name] = w[name]
    for name in READ + WRITE_BOOKKEEPING:
        t[name] = r[name]
    return t


def reset_values(L, s, own):
    t = dict(s)
    for name in (WRITE if own == 'write' else READ):
        t[name] = L.false
    t[own + '_in_reset'] = L.true
    t[own + '_request'] = L.true
    return t


def write_reset(L, s):
    t = reset_values(L, s, 'write')
    t['read_cleared'] = L.false
    t['read_edges_after_write_reset_1'] = L.false
    t['read_edges_after_write_reset_2'] = L.false
    t['write_cleared'] = L.true
    return t


def read_reset(L, s):
    t = reset_values(L, s, 'read')
    t['write_cleared'] = L.false
    t['write_edges_after_read_reset_1'] = L.false
    t['write_edges_after_read_reset_2'] = L.false
    t['read_cleared'] = L.true
    return t


STEPS = [write_reset, read_reset]
for write_step in (None, True, False):
    for read_step in (None, True, False):
        if write_step is None and read_step is None:
            continue
        if read_step is None:
            STEPS.append(lambda L, s, w=write_step: write_edge(L, s, w))
        elif write_step is None:
            STEPS.append(lambda L, s, r=read_step: read_edge(L, s, r))
        else:
            STEPS.append(lambda L, s, w=write_step, r=read_step: both_edges(L, s, w, r))


# safety: a side that is not blocked two edges after the other side's reset has cleared since it
def properties(L, s):
    read_open = L.conj(L.neg(s['read_in_reset']),
                       L.neg(L.disj(s['read_request'], s['read_acknowledge'], s['read_write_acknowledge_seen'],
                                    s['read_write_acknowledge_late'], s['read_write_request_seen'])))
    write_open = L.conj(L.neg(s['write_in_reset']),
                        L.neg(L.disj(s['write_request'], s['write_acknowledge'], s['write_read_acknowledge_seen'],
                                     s['write_read_request_seen'])))
    return [L.disj(L.neg(read_open), L.neg(s['read_edges_after_write_reset_2']), s['read_cleared']),
            L.disj(L.neg(write_open), L.neg(s['write_edges_after_read_reset_2']), s['write_cleared'])]


def reachable():
    start = {name: 0 for name in NAMES}
    start = write_reset(Concrete, read_reset(Concrete, start))
    key = lambda s: tuple(s[n] for n in NAMES)
    seen = {key(start): start}
    queue = deque([start])
    while queue:
        s = queue.popleft()
        for step in STEPS:
            t = step(Concrete, s)
            if key(t) not in seen:
                seen[key(t)] = t
                queue.append(t)
    return list(seen.values())


def holds(clause, s):
    return any(s[name] == value for name, value in clause)


def term(clause, s):
    literals = [s[name] if value else '(not %s)' % s[name] for name, value in clause]
    return literals[0] if len(literals) == 1 else '(or %s)' % ' '.join(literals)


# a state that meets every clause and property and whose successor breaks one, or None
def counterexample(clauses, step):
    s = {name: name for name in NAMES}
    t = step(Symbolic, s)
    lines = ['(declare-const %s Bool)' % name for name in NAMES]
    lines += ['(assert %s)' % term(c, s) for c in clauses]
    lines += ['(assert %s)' % p for p in properties(Symbolic, s)]
    after = [term(c, t) for c in clauses] + properties(Symbolic, t)
    lines.append('(assert (not (and true %s)))' % ' '.join(after))
    lines.append('(check-sat)')
    lines.append('(get-value (%s))' % ' '.join(NAMES))
    answer = subprocess.run(['z3', '-in'], input='\n'.join(lines), capture_output=True, text=True, check=False)
    if answer.stdout.startswith('unsat'):
        return None
    if not answer.stdout.startswith('sat'):
        sys.exit('z3 gave no verdict: ' + answer.stdout + answer.stderr)
    state = {m.group(1): int(m.group(2) == 'true') for m in re.finditer(r'\((\w+) (true|false)\)', answer.stdout)}
    return state, step(Concrete, state)


def inductive(clauses):
    return all(counterexample(clauses, step) is None for step in STEPS)


def main():
    states = reachable()
    for s in states:
        if not all(properties(Concrete, s)):
            sys.exit('a safety property fails in a reachable state')

    # Every clause of up to four literals that holds in all reachable states is a candidate. Those a
    # step can break are dropped until the rest is inductive with the safety properties, and a small
    # set that still is gets written out. z3 answers the induction queries.

    # candidates, as bit masks over the reachable states
    everything = (1 << len(states)) - 1
    mask = {}
    for name in NAMES:
        ones = sum(1 << i for i, s in enumerate(states) if s[name])
        mask[(name, 1)] = ones
        mask[(name, 0)] = everything ^ ones
    literals = sorted(mask)
    candidates = []
    for size in range(1, 5):
        for clause in itertools.combinations(literals, size):
            if len({name for name, _ in clause}) < size:
                continue
            covered = 0
            for literal in clause:
                covered |= mask[literal]
            if covered != everything:
                continue
            if any(set(c) <= set(clause) for c in candidates):
                continue
            candidates.append(clause)

    # largest inductive subset
    kept = list(candidates)
    changed = True
    while changed:
        changed = False
        for step in STEPS:
            while True:
                found = counterexample(kept, step)
                if found is None:
                    break
                broken = [c for c in kept if not holds(c, found[1])]
                if not broken:
                    sys.exit('the safety properties are not inductive with any candidate set')
                kept = [c for c in kept if c not in broken]
                changed = True

    # small subset: add the shortest clause that excludes each counterexample, then drop spare ones
    kept.sort(key=lambda c: (len(c), c))
    chosen = []
    while True:
        found = next((f for f in (counterexample(chosen, step) for step in STEPS) if f), None)
        if found is None:
            break
        chosen.append(next(c for c in kept if not holds(c, found[0])))
    index = 0
    while index < len(chosen):
        trial = chosen[:index] + chosen[index + 1:]
        if inductive(trial):
            chosen = trial
        else:
            index += 1

    chosen.sort(key=lambda c: (len(c), c))
    lines = ['// generated by handshake_invariants.py: %d reachable states, %d candidates, %d kept as inductive, '
             '%d chosen' % (len(states), len(candidates), len(kept), len(chosen))]
    for clause in chosen:
        lines.append('`HANDSHAKE_INVARIANT(%s)' % ' || '.join(('' if value else '!') + name for name, value in clause))
    output = Path(__file__).with_name('handshake_invariants.svh')
    output.write_text('\n'.join(lines) + '\n')
    print(lines[0][3:])


if __name__ == '__main__':
    main()
