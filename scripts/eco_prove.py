"""Proofs of equal nets across gate-level netlists whose leaves share their names."""

from collections import defaultdict

CONE_LIMIT = 4000
CONFLICT_LIMIT = 3000
TRIES = 8


class Solver:
    """Conflict-driven clause learning on a few thousand variables."""

    def __init__(self, count):
        self.count = count
        self.value = [-1] * count
        self.level = [0] * count
        self.reason = [None] * count
        self.activity = [0.0] * count
        self.watches = [[] for _ in range(2 * count)]
        self.trail = []
        self.limits = []
        self.head = 0
        self.units = []
        self.bump = 1.0

    def add(self, clause):
        clause = list(dict.fromkeys(clause))
        if any(lit ^ 1 in clause for lit in clause):
            return
        if len(clause) == 1:
            self.units.append(clause[0])
            return
        self.watches[clause[0]].append(clause)
        self.watches[clause[1]].append(clause)

    def lit_value(self, lit):
        value = self.value[lit >> 1]
        return -1 if value < 0 else value ^ (lit & 1)

    def assign(self, lit, reason):
        var = lit >> 1
        self.value[var] = 1 - (lit & 1)
        self.level[var] = len(self.limits)
        self.reason[var] = reason
        self.trail.append(lit)

    def propagate(self):
        while self.head < len(self.trail):
            false = self.trail[self.head] ^ 1
            self.head += 1
            watching = self.watches[false]
            kept = []
            index = 0
            while index < len(watching):
                clause = watching[index]
                index += 1
                if clause[0] == false:
                    clause[0], clause[1] = clause[1], clause[0]
                if self.lit_value(clause[0]) == 1:
                    kept.append(clause)
                    continue
                for other in range(2, len(clause)):
                    if self.lit_value(clause[other]) != 0:
                        clause[1], clause[other] = clause[other], clause[1]
                        self.watches[clause[1]].append(clause)
                        break
                else:
                    kept.append(clause)
                    if self.lit_value(clause[0]) == 0:
                        kept.extend(watching[index:])
                        self.watches[false] = kept
                        return clause
                    self.assign(clause[0], clause)
            self.watches[false] = kept
        return None

    def analyze(self, conflict):
        seen = set()
        learned = [None]
        pending = 0
        lit = None
        index = len(self.trail) - 1
        current = len(self.limits)
        clause = conflict
        while True:
            for other in clause:
                if lit is not None and other == lit:
                    continue
                var = other >> 1
                if var in seen or self.level[var] == 0:
                    continue
                seen.add(var)
                self.activity[var] += self.bump
                if self.level[var] == current:
                    pending += 1
                else:
                    learned.append(other)
            while (self.trail[index] >> 1) not in seen:
                index -= 1
            lit = self.trail[index]
            index -= 1
            pending -= 1
            if pending == 0:
                break
            clause = self.reason[lit >> 1]
        learned[0] = lit ^ 1
        if len(learned) == 1:
            return learned, 0
        deepest = max(range(1, len(learned)), key=lambda at: self.level[learned[at] >> 1])
        learned[1], learned[deepest] = learned[deepest], learned[1]
        return learned, self.level[learned[1] >> 1]

    def backtrack(self, level):
        if len(self.limits) <= level:
            return
        start = self.limits[level]
        for lit in self.trail[start:]:
            self.value[lit >> 1] = -1
            self.reason[lit >> 1] = None
        del self.trail[start:]
        del self.limits[level:]
        self.head = len(self.trail)

    def solve(self, conflicts=CONFLICT_LIMIT):
        """True with a model, False, or None past the budget."""
        for lit in self.units:
            value = self.lit_value(lit)
            if value == 0:
                return False
            if value < 0:
                self.assign(lit, None)
        if self.propagate() is not None:
            return False
        spent = 0
        while True:
            conflict = self.propagate()
            if conflict is not None:
                spent += 1
                if not self.limits or spent > conflicts:
                    return False if not self.limits else None
                learned, level = self.analyze(conflict)
                self.backtrack(level)
                if len(learned) == 1:
                    self.assign(learned[0], None)
                else:
                    self.watches[learned[0]].append(learned)
                    self.watches[learned[1]].append(learned)
                    self.assign(learned[0], learned)
                self.bump *= 1.05
                continue
            free = [var for var in range(self.count) if self.value[var] < 0]
            if not free:
                return True
            var = max(free, key=lambda each: self.activity[each])
            self.limits.append(len(self.trail))
            self.assign(2 * var + 1, None)


class Prover:
    """Each net becomes a literal; nets of one function share it. A proof that
    runs past its budget leaves two nets apart, which the callers take as
    different, so that the patch grows rather than goes wrong."""

    def __init__(self, cells, mask, leaf_of):
        self.cells = cells
        self.leaf_of = leaf_of
        self.mask = mask
        self.definitions = [None, None]  # variable: (truth table, input literals); 0 is false
        self.signatures = [0, 0]
        self.leaves = {}
        self.shapes = {}
        self.classes = defaultdict(list)
        self.literals = {}
        self.proofs = {"strash": 0, "proved": 0, "refuted": 0, "undecided": 0}
        self.tables = {}

    def new_variable(self, definition, signature):
        self.definitions.append(definition)
        self.signatures.append(signature)
        return len(self.definitions) - 1

    def signature(self, lit):
        value = self.signatures[lit >> 1]
        return value ^ self.mask if lit & 1 else value

    def table(self, master, pin):
        key = (master, pin)
        if key not in self.tables:
            function, inputs, _ = self.cells[master].compiled[pin]
            width = 1 << len(inputs)
            mask = (1 << width) - 1
            words = {}
            for index, name in enumerate(inputs):
                word = 0
                for row in range(width):
                    if row >> index & 1:
                        word |= 1 << row
                words[name] = word
            self.tables[key] = (function(words, mask), inputs, width)
        return self.tables[key]

    def add(self, label, netlist, simulation):
        """Literals of every driven net of a netlist, as {net: literal} under label."""
        literals = {}
        self.literals[label] = literals
        for net in list(netlist.drivers):
            if net in literals:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in literals:
                    stack.pop()
                    continue
                if current.startswith("<") or current not in netlist.drivers:
                    literals[current] = 1 if current == "<1>" else 0
                    stack.pop()
                    continue
                driver = netlist.drivers[current]
                leaf = self.leaf_of(netlist, self.cells, driver)
                if leaf:
                    if leaf[0] not in self.leaves:
                        self.leaves[leaf[0]] = self.new_variable(None, simulation.leaf_value(leaf[0]))
                    literals[current] = 2 * self.leaves[leaf[0]] + leaf[1]
                    stack.pop()
                    continue
                name, pin = driver
                master, pins = netlist.instances[name]
                if master == "<buffer>":
                    inputs = [pins["A"]]
                    table, width = 2, 2
                else:
                    table, names, width = self.table(master, pin)
                    inputs = [pins.get(each, "<0>") for each in names]
                waiting = [each for each in inputs if each not in literals]
                if waiting:
                    if len(stack) > len(netlist.drivers) + 1:
                        raise SystemExit(f"{netlist.name}: a loop through {current}")
                    stack.extend(waiting)
                    continue
                literals[current] = self.gate(table, [literals[each] for each in inputs], width,
                                              simulation.value(current))
                stack.pop()
        return literals

    def gate(self, table, inputs, width, signature):
        mask = (1 << width) - 1
        # inputs that are constants or repeat fold into the table
        count = len(inputs)
        for index in range(count):
            lit = inputs[index]
            if lit < 2 or lit in inputs[:index] or lit ^ 1 in inputs[:index]:
                table = fold(table, count, index, inputs)
                inputs = inputs[:index] + [0] + inputs[index + 1:]
        live = [index for index in range(count) if inputs[index] >= 2]
        table, inputs = project(table, count, live, inputs)
        width = 1 << len(inputs)
        mask = (1 << width) - 1
        if table == 0:
            return 0
        if table == mask:
            return 1
        if len(inputs) == 1:
            return inputs[0] if table == 2 else inputs[0] ^ 1
        key = (table, tuple(inputs))
        if key in self.shapes:
            self.proofs["strash"] += 1
            return self.shapes[key]
        negated = (table ^ mask, tuple(inputs))
        if negated in self.shapes:
            self.proofs["strash"] += 1
            return self.shapes[negated] ^ 1
        var = self.new_variable((table, inputs), signature)
        merged = self.merge(2 * var)
        self.shapes[key] = merged
        return merged

    def merge(self, lit):
        signature = self.signature(lit)
        if signature in (0, self.mask):
            constant = 0 if signature == 0 else 1
            if self.prove(lit, constant):
                return constant
        key = min(signature, signature ^ self.mask)
        members = self.classes[key]
        for other in members[:TRIES]:
            target = other if self.signature(other) == signature else other ^ 1
            if self.prove(lit, target):
                return target
        members.append(lit)
        return lit

    def same(self, first, second):
        """Whether two literals are equal: at once where they are one or their signatures differ, else by a proof."""
        if first == second:
            return True
        if first is None or second is None or self.signature(first) != self.signature(second):
            return False
        return self.prove(first, second)

    def prove(self, first, second):
        """Whether two literals are equal under the definitions."""
        cone = {}
        stack = [first >> 1, second >> 1]
        while stack:
            var = stack.pop()
            if var in cone:
                continue
            cone[var] = len(cone)
            if len(cone) > CONE_LIMIT:
                self.proofs["undecided"] += 1
                return False
            definition = self.definitions[var]
            if definition:
                stack.extend(lit >> 1 for lit in definition[1])
        solver = Solver(len(cone) + 1)
        local = lambda lit: 2 * cone[lit >> 1] + (lit & 1)
        if 0 in cone:
            solver.add([2 * cone[0] + 1])
        for var, index in cone.items():
            definition = self.definitions[var]
            if not definition:
                continue
            table, inputs = definition
            inputs = [local(lit) for lit in inputs]
            for row in range(1 << len(inputs)):
                clause = [lit ^ (row >> at & 1) for at, lit in enumerate(inputs)]
                clause.append(2 * index + (0 if table >> row & 1 else 1))
                solver.add(clause)
        miter = len(cone)
        a, b = local(first), local(second)
        for clause in ([2 * miter + 1, a, b], [2 * miter + 1, a ^ 1, b ^ 1], [2 * miter, a ^ 1, b], [2 * miter, a, b ^ 1]):
            solver.add(clause)
        solver.add([2 * miter])
        result = solver.solve()
        if result is False:
            self.proofs["proved"] += 1
            return True
        self.proofs["refuted" if result else "undecided"] += 1
        return False


def fold(table, count, index, inputs):
    """The table with input index replaced by its constant or by the earlier input it repeats."""
    lit = inputs[index]
    folded = 0
    for row in range(1 << count):
        if lit < 2:
            bit = lit
        else:
            earlier = next(at for at in range(index) if inputs[at] >> 1 == lit >> 1)
            bit = (row >> earlier & 1) ^ ((lit ^ inputs[earlier]) & 1)
        source = row & ~(1 << index) | (bit << index)
        if table >> source & 1:
            folded |= 1 << row
    return folded


def project(table, count, live, inputs):
    """The table on the live inputs alone; the others are folded to 0 and don't matter."""
    projected = 0
    for row in range(1 << len(live)):
        source = 0
        for at, index in enumerate(live):
            source |= (row >> at & 1) << index
        if table >> source & 1:
            projected |= 1 << row
    return projected, [inputs[index] for index in live]
