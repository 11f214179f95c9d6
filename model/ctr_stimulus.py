"""Tag stimulus that the bench rebuilds cycle by cycle from a few words.

The bench and this module must draw the same numbers in the same order:
every cycle inside a random segment advances the quadrant's xorshift32
state once, and a second time when a biased draw falls on a zero chip.
A sparse segment then keeps that tag only when bit 16 of the new state is
set, so its tags favour chips at 1 about two to one.
"""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
HASH_START = 0x811C9DC5
HASH_PRIME = 0x01000193

UNIFORM = 0
BIASED = 1


def xorshift32(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def tag_hash(value, time):
    return ((value ^ time) * HASH_PRIME) & MASK32


@dataclass
class Segment:
    quadrant: int
    start: int
    length: int
    density: int = 256
    kind: int = BIASED


@dataclass
class Stimulus:
    origin: int
    true_phase: int
    true_rate: int
    seeds: list
    code: list
    segments: list = field(default_factory=list)
    crafted: list = field(default_factory=list)

    def phase_at(self, rel):
        return (self.true_phase + ((rel * self.true_rate) >> 15)) & MASK32

    def true_chip(self, cycle, fine):
        chip = self.phase_at(cycle * 256 + fine) >> 18
        return (self.code[chip >> 5] >> (chip & 31)) & 1

    def tags(self):
        """Sorted (cycle, fine) lists, one for each quadrant."""
        result = [[] for _ in range(4)]
        for q in range(4):
            state = self.seeds[q]
            for seg in sorted((s for s in self.segments if s.quadrant == q),
                              key=lambda s: s.start):
                for cycle in range(seg.start, seg.start + seg.length):
                    state = xorshift32(state)
                    if seg.density < 256 and (state & 0xFF) >= seg.density:
                        continue
                    fine = (state >> 8) & 0xFF
                    if seg.kind == BIASED and not self.true_chip(cycle, fine):
                        state = xorshift32(state)
                        fine = (state >> 8) & 0xFF
                        if seg.density < 256 and not state >> 16 & 1:
                            continue
                    result[q].append((cycle, fine))
        for q, cycle, fine in self.crafted:
            result[q].append((cycle, fine))
        for q in range(4):
            result[q].sort()
            cycles = [c for c, _ in result[q]]
            if len(set(cycles)) != len(cycles):
                raise ValueError(f"quadrant {q} has two tags in one cycle")
        return result

    def summary(self, tags):
        """Tag count and order-sensitive hash of the tag times of each quadrant."""
        counts, hashes = [], []
        for q in range(4):
            value = HASH_START
            for cycle, fine in tags[q]:
                value = tag_hash(value, (self.origin + cycle * 256 + fine) & MASK32)
            counts.append(len(tags[q]))
            hashes.append(value)
        return counts, hashes

    def words(self, tags):
        """Contents of tags.hex."""
        counts, hashes = self.summary(tags)
        per_quad = [sorted((s for s in self.segments if s.quadrant == q),
                           key=lambda s: s.start) for q in range(4)]
        out = [self.origin, self.true_phase, self.true_rate]
        out += list(self.seeds) + counts + hashes
        out.append(sum(len(p) for p in per_quad))
        for segs in per_quad:
            for seg in segs:
                out += [seg.quadrant, seg.start, seg.length, seg.density, seg.kind]
        crafted = sorted(self.crafted, key=lambda e: (e[1], e[0]))
        out.append(len(crafted))
        for q, cycle, fine in crafted:
            if cycle >= 1 << 22:
                raise ValueError("crafted cycle out of range")
            out.append((q << 30) | (cycle << 8) | fine)
        return out
