# ---------------------------------------------------------------------------
# prefilter.py : literal fragment hash table
# ---------------------------------------------------------------------------

WORDS = 4096
FRAGMENT = 4
ALL_GROUPS = 63


def fragment_index(b0, b1, b2, b3):
    rotated = ((b3 << 4) | (b3 >> 4)) & 0xFF
    return ((b0 << 4) ^ (b1 << 2) ^ b2 ^ (rotated << 3)) & 0xFFF


def encode(groups):
    groups = sorted(groups)
    if not groups:
        return 0
    if len(groups) > 2 or ALL_GROUPS in groups:
        return ALL_GROUPS | (1 << 6)
    word = groups[0] | (1 << 6)
    if len(groups) == 2:
        word |= (groups[1] << 7) | (1 << 13)
    return word


def decode(word):
    groups = set()
    if word >> 6 & 1:
        groups.add(word & 0x3F)
    if word >> 13 & 1:
        groups.add(word >> 7 & 0x3F)
    return groups


class Prefilter:
    def __init__(self, base_words=None):
        self.table = {}
        self.inherited = 0
        if base_words:
            for address, word in base_words:
                groups = decode(word)
                if groups:
                    self.table[address] = set(groups)
                    self.inherited += 1
        self.fragments = 0

    def add_literal(self, group, literal):
        windows = []
        for k in range(len(literal) - FRAGMENT + 1):
            index = fragment_index(*literal[k:k + FRAGMENT])
            holders = self.table.get(index, set())
            if group in holders or ALL_GROUPS in holders:
                cost = (0, 0)
            else:
                cost = (1 if len(holders) >= 2 else 0, len(holders))
            windows.append((cost, k, index))
        cost, _, index = min(windows)
        self.table.setdefault(index, set()).add(group)
        self.fragments += 1

    def words(self):
        return [[address, encode(self.table[address])] for address in sorted(self.table)]

    def full_words(self):
        return [[address, encode(self.table.get(address, ()))] for address in range(WORDS)]

    def figures(self):
        used = len(self.table)
        shared = sum(1 for groups in self.table.values() if len(groups) == 2)
        overflow = sum(1 for groups in self.table.values()
                       if len(groups) > 2 or ALL_GROUPS in groups)
        return {"fragments": self.fragments, "words_used": used, "words_two_groups": shared,
                "words_all_groups": overflow, "words_inherited": self.inherited}
