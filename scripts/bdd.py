"""Small reduced ordered binary decision diagrams, for exact checks on small logic cones"""


class BDD:
    def __init__(self):
        self.nodes = [(None, 0, 0), (None, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.order = {}
        self.names = []

    def var(self, name):
        if name not in self.order:
            self.order[name] = len(self.names)
            self.names.append(name)
        return self.make(self.order[name], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def level(self, node):
        return self.nodes[node][0] if node > 1 else len(self.names) + 1

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        if key in self.memo:
            return self.memo[key]
        top = min(self.level(f), self.level(g), self.level(h))
        f0, f1 = self.branch(f, top)
        g0, g1 = self.branch(g, top)
        h0, h1 = self.branch(h, top)
        result = self.make(top, self.ite(f0, g0, h0), self.ite(f1, g1, h1))
        self.memo[key] = result
        return result

    def branch(self, node, top):
        if node > 1 and self.nodes[node][0] == top:
            return self.nodes[node][1], self.nodes[node][2]
        return node, node

    def neg(self, f):
        return self.ite(f, 0, 1)

    def conj(self, f, g):
        return self.ite(f, g, 0)

    def disj(self, f, g):
        return self.ite(f, 1, g)

    def xor(self, f, g):
        return self.ite(f, self.neg(g), g)

    def restrict(self, f, name, value):
        if name not in self.order:
            return f
        target = self.order[name]
        memo = {}

        def walk(node):
            if node <= 1:
                return node
            if node in memo:
                return memo[node]
            level, low, high = self.nodes[node]
            if level == target:
                result = high if value else low
            elif level > target:
                result = node
            else:
                result = self.make(level, walk(low), walk(high))
            memo[node] = result
            return result
        return walk(f)

    def support(self, f):
        found = set()
        seen = set()
        stack = [f]
        while stack:
            node = stack.pop()
            if node <= 1 or node in seen:
                continue
            seen.add(node)
            level, low, high = self.nodes[node]
            found.add(self.names[level])
            stack.extend((low, high))
        return found

    # Evaluate a Liberty function tree over BDD operands
    def function(self, tree, inputs):
        if isinstance(tree, str):
            return inputs[tree]
        if tree[0] == "const":
            return tree[1]
        if tree[0] == "not":
            return self.neg(self.function(tree[1], inputs))
        left = self.function(tree[1], inputs)
        right = self.function(tree[2], inputs)
        return {"and": self.conj, "or": self.disj, "xor": self.xor}[tree[0]](left, right)
