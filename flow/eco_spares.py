#!/usr/bin/env python3
"""Assign the cells of a metal-only ECO to spare cells, and plan its connections.

Reads the patch of the terms (flow/eco_compare.py) and the places that flow/eco_dump.tcl wrote from
the start database. Each new cell goes to a spare of its master (a new register to a spare scan flop),
chosen by its distance to the pins that it joins: the cells are first placed where the weighted
median of their neighbours' pins lies, then matched to spares of their master at least total
distance, a few rounds. A net whose weak driver would drive over the reach set below gets a spare
BUFx4 near its driver, and a buffer whose loads lie further than its own reach gets another. Each new
register joins a scan chain between two registers of its own clock net, and its scan enable joins
the nearest net of the scan enable tree.

Writes the plan as Tcl (the pins of every used spare and the frozen pins that move, with their
nets) and a JSON list of the used spares for the spare check and the run record.
"""
import argparse
import collections
import json
import math
import random
import sys

STRONG = {"BUFx4_ASAP7_75t_R"}
# Wire, in um of box length, that each master drives before a spare BUFx4 takes the load: the xp33
# gates have about three times the drive resistance of the x1 cells at the slow corner
WEAK_REACH = {"NOR2xp33_ASAP7_75t_R": 0.3, "NAND3xp33_ASAP7_75t_R": 0.3, "NOR3xp33_ASAP7_75t_R": 0.3,
              "NAND2xp5_ASAP7_75t_R": 0.5, "AOI21xp5_ASAP7_75t_R": 0.5, "OAI21xp5_ASAP7_75t_R": 0.5}
BUFFER = "BUFx4_ASAP7_75t_R"
OUTPUTS = {"Y", "QN"}


def progress(text):
    print(f"eco spares: {text}", flush=True)


def dist(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def weighted_median(values):
    """The weighted median of (value, weight) pairs."""
    values = sorted(values)
    total = sum(weight for _, weight in values)
    running = 0.0
    for value, weight in values:
        running += weight
        if running >= total / 2:
            return value
    return values[-1][0]


def hungarian(cost):
    """Least-cost assignment of each row to a distinct column (rows <= columns)."""
    rows, cols = len(cost), len(cost[0])
    inf = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (cols + 1)
    p = [0] * (cols + 1)
    way = [0] * (cols + 1)
    for i in range(1, rows + 1):
        p[0] = i
        j0 = 0
        minv = [inf] * (cols + 1)
        used = [False] * (cols + 1)
        while True:
            used[j0] = True
            i0, delta, j1 = p[j0], inf, 0
            for j in range(1, cols + 1):
                if not used[j]:
                    cur = cost[i0 - 1][j - 1] - u[i0] - v[j]
                    if cur < minv[j]:
                        minv[j], way[j] = cur, j0
                    if minv[j] < delta:
                        delta, j1 = minv[j], j
            for j in range(cols + 1):
                if used[j]:
                    u[p[j]] += delta
                    v[j] -= delta
                else:
                    minv[j] -= delta
            j0 = j1
            if p[j0] == 0:
                break
        while True:
            j1 = way[j0]
            p[j0] = p[j1]
            j0 = j1
            if j0 == 0:
                break
    result = [None] * rows
    for j in range(1, cols + 1):
        if p[j]:
            result[p[j] - 1] = j - 1
    return result


def read_dump(path):
    spares, signals, pins, sinks, enables, leaves = [], {}, {}, collections.defaultdict(list), [], {}
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "spare" and len(words) == 5:
            spares.append({"name": words[1], "master": words[2], "xy": (float(words[3]), float(words[4]))})
        elif kind == "signal" and len(words) == 8:
            signals[words[1]] = {"net": words[2], "driver": f"{words[3]}/{words[4]}",
                                 "xy": (float(words[5]), float(words[6])), "slack": float(words[7])}
        elif kind == "pin" and len(words) == 6:
            # Keyed by the plain name, as the patch gives it; the database's name escapes brackets
            pins[(words[1].replace("\\", ""), words[2])] = {"db_name": words[1], "net": words[3],
                                                            "xy": (float(words[4]), float(words[5]))}
        elif kind == "sink" and len(words) == 7:
            sinks[words[1]].append({"inst": words[2], "xy": (float(words[3]), float(words[4])),
                                    "si_net": words[5], "si_driver": words[6]})
        elif kind == "leaf" and len(words) == 6:
            leaves[words[1]] = {"driver": words[2], "xy": (float(words[3]), float(words[4])), "arrival": float(words[5])}
        elif kind == "scan_enable" and len(words) == 6:
            enables.append({"net": words[1], "inst": words[2], "pin": words[3],
                            "xy": (float(words[4]), float(words[5]))})
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not spares:
        raise ValueError(f"{path} lists no spare cell")
    return spares, signals, pins, sinks, enables, leaves


class Plan:
    def __init__(self, patch, dump, scan_flop_map, weak_reach, buffer_reach, clock_weight, tap_weight=2.0,
                 clock_reach=None):
        self.spares, self.signals, self.pins, self.sinks, self.enables, self.leaves = dump
        self.weak_reach, self.buffer_reach, self.clock_weight = weak_reach, buffer_reach, clock_weight
        self.tap_weight, self.clock_reach = tap_weight, clock_reach
        # The clock reach binds from the pass that pulls the registers in, after the annealing
        self.reach_active = False
        pairs = scan_flop_map.split()
        twins = dict(zip(pairs[0::2], pairs[1::2]))
        self.cells = {}
        for cell in patch["added"]:
            master = twins[cell["master"]] if cell["register"] else cell["master"]
            self.cells[cell["instance"]] = {"master": master, "register": cell["register"], "pins": {}}
            for pin, signal in cell["signals"].items():
                if signal.startswith("net:"):
                    net = cell["nets"][pin]
                else:
                    if signal not in self.signals:
                        raise ValueError(f"the dump does not resolve {signal}")
                    net = self.signals[signal]["net"]
                self.cells[cell["instance"]]["pins"][pin] = net
        # Nets: fixed points and movable pins; a frozen net's fixed point is its driver, a new net's
        # the frozen pins moved onto it
        self.fixed = collections.defaultdict(list)
        self.clock_nets = set()
        for signal, found in self.signals.items():
            if signal.startswith("clock:"):
                self.clock_nets.add(found["net"])
                points = [sink["xy"] for sink in self.sinks[found["net"]]]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                self.fixed[found["net"]].append(centre)
            else:
                self.fixed[found["net"]].append(found["xy"])
        self.moves = []
        for rewire in patch["rewires"]:
            key = (rewire["instance"], rewire["pin"])
            self.fixed[rewire["after"]].append(self.pins[key]["xy"])
            self.moves.append((self.pins[key]["db_name"], rewire["pin"], rewire["after"]))
            self.pins[(self.pins[key]["db_name"], rewire["pin"])] = self.pins[key]
        self.place = {}
        self.assigned = {}
        # A net that puts a new cell into a frozen register's path weighs more the less slack that
        # path had at the start: six times a plain net at 200 ps
        self.frozen_driver = {found["net"]: found for signal, found in self.signals.items()
                              if not signal.startswith(("clock:", "d:"))}
        self.path_weights = {}
        for signal, found in self.signals.items():
            if signal.startswith("d:"):
                self.path_weights[found["net"]] = 6.0 * min(3.0, max(0.5, 200.0 / max(found["slack"], 1.0)))
        for rewire in patch["rewires"]:
            found = self.signals.get(f"d:{rewire['instance']}")
            if found is not None:
                self.path_weights[rewire["after"]] = self.path_weights[found["net"]]

    def allowed(self, name, spare):
        """Whether a cell may take a spare: a register only within the clock reach of its clock net's driver,
        so that the branch to its clock pin keeps the leaf's slew."""
        if self.clock_reach is None or not self.reach_active or not self.cells[name]["register"]:
            return True
        for net in self.cells[name]["pins"].values():
            if net in self.clock_nets:
                driver = next(found["xy"] for signal, found in self.signals.items()
                              if signal.startswith("clock:") and found["net"] == net)
                return dist(driver, spare["xy"]) <= self.clock_reach
        return True

    def pull_registers(self):
        """Move each register beyond the clock reach to the nearest free spare of its master within it."""
        if self.clock_reach is None:
            return
        self.reach_active = True
        taken = {spare["name"] for spare in self.assigned.values()}
        for name in sorted(self.cells):
            here = self.assigned[name]
            if self.allowed(name, here):
                continue
            free = [spare for spare in self.spares if spare["master"] == here["master"]
                    and spare["name"] not in taken and self.allowed(name, spare)]
            if not free:
                raise ValueError(f"no free {here['master']} within {self.clock_reach} um of the clock of {name}")
            target = min(free, key=lambda spare: (dist(spare["xy"], here["xy"]), spare["name"]))
            progress(f"{name} moved from {here['name']} to {target['name']}, within {self.clock_reach} um "
                     f"of its clock's driver")
            taken.discard(here["name"])
            taken.add(target["name"])
            self.assigned[name] = target

    def reclock(self, reach):
        """Clock each register from a leaf of its clock's tree near it, the one whose clock comes latest.

        The patch names one leaf for every register; a leaf that takes registers far from its buffer
        gains their wires, and its slew rises at every sink. Each register here takes, of the leaves of
        the same tree whose drivers lie within the reach of it, the one whose clock arrives latest at
        the slow corner, since the new logic's longest paths end at the registers; with none in reach,
        the nearest. A leaf qualifies while it has a scan link left between two of its own registers,
        for the register to join its chain there."""
        links = collections.Counter()
        for leaf_net in self.leaves:
            registers = {sink["inst"] for sink in self.sinks[leaf_net]}
            links[leaf_net] = sum(1 for sink in self.sinks[leaf_net]
                                  if sink["si_driver"].endswith("/QN") and sink["si_driver"][:-3] in registers)
        for name in sorted(self.cells):
            cell = self.cells[name]
            if not cell["register"]:
                continue
            net = cell["pins"]["CLK"]
            if net not in self.clock_nets or net not in self.leaves:
                raise ValueError(f"the clock {net} of {name} is not a leaf of the dump")
            here = self.assigned[name]["xy"]
            choices = [(dist(leaf["xy"], here), -leaf["arrival"], leaf_net) for leaf_net, leaf in sorted(self.leaves.items())
                       if links[leaf_net] > 0]
            if not choices:
                raise ValueError(f"no leaf with a free scan link for {name}")
            near = [choice for choice in choices if choice[0] <= reach]
            far, late, chosen = min(near, key=lambda choice: (choice[1], choice[0])) if near else min(choices)
            links[chosen] -= 1
            if chosen != net:
                cell["pins"]["CLK"] = chosen
                self.clock_nets.add(chosen)
            progress(f"{name} on {self.assigned[name]['name']} takes the leaf {chosen}, whose driver lies {far:.1f} um "
                     f"away, clock at {-late:.1f} ps")

    def members(self):
        nets = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                nets[net].append((name, pin))
        return nets

    def weight(self, net):
        return self.clock_weight if net in self.clock_nets else 1.0

    def ideal(self, name, nets, where):
        xs, ys = [], []
        for pin, net in self.cells[name]["pins"].items():
            points = list(self.fixed.get(net, []))
            points += [where[other] for other, _ in nets[net] if other != name]
            for point in points:
                share = self.weight(net) / max(1, len(points))
                xs.append((point[0], share))
                ys.append((point[1], share))
        if not xs:
            raise ValueError(f"{name} joins nothing")
        return (weighted_median(xs), weighted_median(ys))

    def legalize(self, where, taken):
        by_master = collections.defaultdict(list)
        for name in sorted(self.cells):
            by_master[self.cells[name]["master"]].append(name)
        result = {}
        for master, names in sorted(by_master.items()):
            free = [spare for spare in self.spares if spare["master"] == master and spare["name"] not in taken]
            if len(free) < len(names):
                raise ValueError(f"{len(names)} cells of {master}, and {len(free)} free spares of it")
            cost = [[dist(where[name], spare["xy"]) if self.allowed(name, spare) else 1e7 for spare in free]
                    for name in names]
            for name, column in zip(names, hungarian(cost)):
                if not self.allowed(name, free[column]):
                    raise ValueError(f"no spare {master} within {self.clock_reach} um of the clock of {name}")
                result[name] = free[column]
        return result

    def assign(self, rounds):
        nets = self.members()
        centre = (sum(s["xy"][0] for s in self.spares) / len(self.spares),
                  sum(s["xy"][1] for s in self.spares) / len(self.spares))
        where = {name: centre for name in self.cells}
        for _ in range(60):
            where = {name: self.ideal(name, nets, where) for name in self.cells}
        assigned = self.legalize(where, set())
        for number in range(rounds):
            placed = {name: spare["xy"] for name, spare in assigned.items()}
            where = {name: self.ideal(name, nets, placed) for name in self.cells}
            again = self.legalize(where, set())
            if {k: v["name"] for k, v in again.items()} == {k: v["name"] for k, v in assigned.items()}:
                progress(f"assignment settled after {number + 1} rounds")
                break
            assigned = again
        self.assigned = assigned

    def build_nets(self):
        """Each net of the plan with its fixed points and its movable cells."""
        fixed = collections.defaultdict(list)
        for signal, found in self.signals.items():
            if signal.startswith("clock:"):
                points = [sink["xy"] for sink in self.sinks[found["net"]]]
                fixed[found["net"]].append(found["xy"])
                fixed[found["net"]].append((sum(p[0] for p in points) / len(points),
                                            sum(p[1] for p in points) / len(points)))
            else:
                fixed[found["net"]].append(found["xy"])
        for instance, pin, after in self.moves:
            fixed[after].append(self.pins[(instance, pin)]["xy"])
        movable = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for net in sorted(set(cell["pins"].values())):
                movable[net].append(name)
        return {net: (fixed.get(net, []), movable[net]) for net in movable}

    def net_weight(self, net, members):
        if net in self.clock_nets:
            return self.clock_weight
        # A net that puts a new cell into a frozen register's path, whose slack the frozen layout set
        if net in self.path_weights:
            return self.path_weights[net]
        # A load on a frozen register's output delays that register's own paths
        frozen = self.frozen_driver.get(net)
        if frozen is not None:
            return self.tap_weight * min(3.0, max(0.5, 200.0 / max(frozen["slack"], 1.0)))
        drivers = [name for name in members if any(pin in OUTPUTS and pin_net == net
                                                   for pin, pin_net in self.cells[name]["pins"].items())]
        if drivers and self.cells[drivers[0]]["master"] in STRONG:
            return 0.5
        return 2.0

    def anneal(self, seed, moves, fixed=()):
        """Improve the assignment by moves and swaps among spares of each master, at least weighted box length."""
        rng = random.Random(seed)
        nets = self.build_nets()
        weights = {net: self.net_weight(net, members) for net, (_, members) in nets.items()}
        of_cell = collections.defaultdict(list)
        for net, (_, members) in nets.items():
            for name in members:
                of_cell[name].append(net)
        where = {name: spare["xy"] for name, spare in self.assigned.items()}
        owner = {spare["name"]: name for name, spare in self.assigned.items()}
        by_master = collections.defaultdict(list)
        for spare in self.spares:
            by_master[spare["master"]].append(spare)
        near = {}
        for name in self.cells:
            pool = by_master[self.cells[name]["master"]]
            near[name] = [spare for spare in pool if self.allowed(name, spare)]

        def cost(net):
            fixed, members = nets[net]
            xs = [p[0] for p in fixed] + [where[m][0] for m in members]
            ys = [p[1] for p in fixed] + [where[m][1] for m in members]
            return weights[net] * (max(xs) - min(xs) + max(ys) - min(ys))

        total = sum(cost(net) for net in nets)
        start = total
        names = sorted(set(self.cells) - set(fixed))
        temperature = 20.0
        cooling = (0.05 / temperature) ** (1.0 / moves)
        for _ in range(moves):
            name = rng.choice(names)
            here = self.assigned[name]
            # A spare of the same master near the cell, free or held by another cell, which then swaps
            candidates = [s for s in near[name] if dist(s["xy"], here["xy"]) < 60 and s["name"] != here["name"]]
            if not candidates:
                continue
            target = rng.choice(candidates)
            other = owner.get(target["name"])
            if other in fixed or (other and not self.allowed(other, here)):
                continue
            affected = sorted(set(of_cell[name]) | (set(of_cell[other]) if other else set()))
            before = sum(cost(net) for net in affected)
            where[name] = target["xy"]
            if other:
                where[other] = here["xy"]
            after = sum(cost(net) for net in affected)
            delta = after - before
            if delta <= 0 or rng.random() < math.exp(-delta / temperature):
                self.assigned[name] = target
                owner[target["name"]] = name
                if other:
                    self.assigned[other] = here
                    owner[here["name"]] = other
                else:
                    del owner[here["name"]]
                total += delta
            else:
                where[name] = here["xy"]
                if other:
                    where[other] = target["xy"]
            temperature *= cooling
        progress(f"annealing: weighted box length {start:.0f} um to {total:.0f} um in {moves} moves")

    def net_points(self, net):
        """The driver's place, and each load's (name, place), of a net of the plan."""
        driver, loads = None, []
        for name, cell in self.cells.items():
            for pin, pin_net in cell["pins"].items():
                if pin_net != net:
                    continue
                xy = self.assigned[name]["xy"]
                if pin in OUTPUTS:
                    driver = (name, xy)
                else:
                    loads.append(((name, pin), xy))
        for instance, pin, after in self.moves:
            if after == net:
                loads.append(((instance, pin), self.pins[(instance, pin)]["xy"]))
        frozen_driver = next((s for s in self.signals.values() if s["net"] == net), None)
        if frozen_driver is not None:
            driver = (frozen_driver["driver"], frozen_driver["xy"])
        return driver, loads

    def driver_master(self, driver):
        name = driver[0]
        return self.cells[name]["master"] if name in self.cells else "frozen"

    def buffer(self):
        """Put a spare BUFx4 after each weak driver of a long net, and after a buffer that reaches too far."""
        taken = {spare["name"] for spare in self.assigned.values()}
        if not hasattr(self, "buffers"):
            self.buffers = []
        queue = sorted({net for cell in self.cells.values() for net in cell["pins"].values()} - self.clock_nets)
        count = len(self.buffers)
        while queue:
            net = queue.pop(0)
            driver, loads = self.net_points(net)
            if driver is None or not loads:
                continue
            master = self.driver_master(driver)
            reach = self.buffer_reach if master in STRONG else self.weak_reach * WEAK_REACH.get(master, 1.0)
            # A frozen driver's new wire delays its own paths: about 9 ps a fF for an x1 flop at the
            # slow corner, and 0.2 fF an um, so a quarter of its slack in um keeps half the slack
            frozen = next((s for s in self.signals.values() if s["net"] == net), None)
            if frozen is not None and master == "frozen":
                reach = min(reach, max(5.0, frozen["slack"] / 4.0))
            points = [driver[1]] + [xy for _, xy in loads]
            far = (max(p[0] for p in points) - min(p[0] for p in points)
                   + max(p[1] for p in points) - min(p[1] for p in points))
            # A frozen register's path gets no repeater, its new cell stands near it instead, and a
            # net that drives a repeater alone gets no second one
            alone = all(owner in self.cells and self.cells[owner]["master"] == BUFFER for (owner, _), _ in loads)
            if far <= reach or net in self.path_weights or alone:
                continue
            # A repeater far from its driver would only lengthen the driver's wire: it must stand
            # within 50 um of it, or its reach if longer, or the net keeps its driver alone
            free = [s for s in self.spares if s["master"] == BUFFER and s["name"] not in taken
                    and dist(driver[1], s["xy"]) <= max(50.0, reach)]
            if not free:
                progress(f"no free BUFx4 within {max(50.0, reach):.1f} um of {driver[0]}, whose net spans {far:.1f} um")
                continue
            best = min(free, key=lambda s: 2 * dist(driver[1], s["xy"]) + max(dist(s["xy"], xy) for _, xy in loads))
            count += 1
            name = f"eco_repeater_{count}"
            new_net = f"eco_net_repeater_{count}"
            taken.add(best["name"])
            self.cells[name] = {"master": BUFFER, "register": False, "pins": {"A": net, "Y": new_net}}
            self.assigned[name] = best
            for (owner, pin), _ in loads:
                if owner in self.cells:
                    self.cells[owner]["pins"][pin] = new_net
                else:
                    self.moves = [(i, p, new_net if (i, p) == (owner, pin) else a) for i, p, a in self.moves]
            self.buffers.append({"name": name, "net": net, "driver": driver[0], "far_um": round(far, 1),
                                 "spare": best["name"]})
            progress(f"{name} on {best['name']} after {driver[0]} ({master}), whose net spanned {far:.1f} um")
            queue.append(new_net)

    def chain(self):
        """Link each new register into a scan chain between two registers of its clock net."""
        self.chain_edits = []
        registers = [name for name, cell in self.cells.items() if cell["register"]]
        for name in sorted(registers, key=lambda n: self.assigned[n]["xy"]):
            net = self.cells[name]["pins"]["CLK"]
            sinks = {sink["inst"]: sink for sink in self.sinks[net]}
            links = []
            for sink in sinks.values():
                driver = sink["si_driver"]
                if driver.endswith("/QN") and driver[:-3] in sinks:
                    links.append((driver[:-3], sink["inst"], sink["si_net"]))
            used = {edit["after"] for edit in self.chain_edits}
            links = [link for link in links if link[1] not in used]
            if not links:
                raise ValueError(f"no free scan link between two registers of {net} for {name}")
            here = self.assigned[name]["xy"]
            source, target, si_net = min(links, key=lambda l: dist(sinks[l[0]]["xy"], here) + dist(here, sinks[l[1]]["xy"])
                                         - dist(sinks[l[0]]["xy"], sinks[l[1]]["xy"]))
            self.cells[name]["pins"]["SI"] = si_net
            qn_net = self.cells[name]["pins"]["QN"]
            self.moves.append((target, "SI", qn_net))
            self.chain_edits.append({"register": name, "spare": self.assigned[name]["name"], "before": source,
                                     "after": target, "net": si_net})
            progress(f"{name} on {self.assigned[name]['name']} joins the chain between {source} and {target}")
        for name in registers:
            here = self.assigned[name]["xy"]
            candidates = [e for e in self.enables if e["pin"] == "SE"]
            nearest = min(candidates, key=lambda e: dist(e["xy"], here))
            self.cells[name]["pins"]["SE"] = nearest["net"]

    def farthest(self, name):
        here = self.assigned[name]["xy"]
        far = 0.0
        for pin, net in self.cells[name]["pins"].items():
            points = list(self.fixed.get(net, [])) if net not in self.clock_nets else []
            for other, cell in self.cells.items():
                if other != name and net in cell["pins"].values():
                    points.append(self.assigned[other]["xy"])
            for instance, moved_pin, after in self.moves:
                if after == net and (instance, moved_pin) in self.pins:
                    points.append(self.pins[(instance, moved_pin)]["xy"])
            far = max([far] + [dist(here, point) for point in points])
        return far


def merge_hold(path, json_path):
    """Add the hold repair's spare inverters to the list of used spares."""
    used = json.load(open(json_path))
    spares = {}
    for line in open(json_path.replace("spares_used.json", "eco_dump.tsv")):
        words = line.rstrip("\n").split("\t")
        if words[0] == "spare":
            spares[words[1]] = (words[2], float(words[3]), float(words[4]))
    count = 0
    for line in open(path):
        spare, function, link = line.rstrip("\n").split("\t")
        if spare in used["used"] or spare not in spares:
            print(f"eco spares: FAIL {spare} of the hold repair is used already or no spare", file=sys.stderr)
            return 1
        master, x, y = spares[spare]
        used["used"].append(spare)
        used["cells"].append({"spare": spare, "cluster": spare.rpartition("_")[0], "cell": spare.rpartition("_")[2],
                              "master": master, "function": function, "x": x, "y": y, "hold_link": link})
        count += 1
    used.setdefault("hold_repair", []).extend(line.rstrip("\n").split("\t") for line in open(path))
    with open(json_path, "w") as handle:
        json.dump(used, handle, indent=1)
    progress(f"{count} spare inverters of the hold repair added to {json_path}")
    return 0


def tcl_word(text):
    # A database name escapes its brackets with backslashes, which braces keep as they are
    if any(char in text for char in "{}\n") or text.endswith("\\"):
        raise ValueError(f"{text} cannot be a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch")
    parser.add_argument("--dump")
    parser.add_argument("--scan-flop-map")
    parser.add_argument("--merge-hold", help="add the hold repair's inverter pairs, spare, function and link a line, "
                        "to the used spares of --json")
    parser.add_argument("--weak-reach", type=float, default=60.0, help="um of box length that an x1 gate or a flop may drive")
    parser.add_argument("--buffer-reach", type=float, default=200.0, help="um of box length that a BUFx4 may drive")
    parser.add_argument("--clock-weight", type=float, default=3.0)
    parser.add_argument("--clock-reach", type=float, help="um from its clock net's driver within which a register "
                        "may take a spare; none by default")
    parser.add_argument("--leaf-reach", type=float, help="um within which a new register takes the leaf of its "
                        "clock's tree whose clock comes latest, or the nearest leaf with none in reach; by default the patch's leaf")
    parser.add_argument("--tap-weight", type=float, default=2.0, help="weight of a new load on a frozen register's output, at 200 ps of slack")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--moves", type=int, default=200000, help="moves of each annealing run")
    parser.add_argument("--tcl")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    if args.merge_hold:
        return merge_hold(args.merge_hold, args.json)
    if not (args.patch and args.dump and args.scan_flop_map and args.tcl):
        parser.error("--patch, --dump, --scan-flop-map and --tcl are needed for a plan")
    try:
        patch = json.load(open(args.patch))
        plan = Plan(patch, read_dump(args.dump), args.scan_flop_map, args.weak_reach, args.buffer_reach,
                    args.clock_weight, args.tap_weight, args.clock_reach)
        plan.assign(args.rounds)
        plan.anneal(1, args.moves)
        plan.buffer()
        # The repeaters stay beside their drivers while the gates settle around them; a load that
        # the gates' moves take out of a driver's reach gets a repeater of its own
        plan.anneal(2, args.moves, fixed=[name for name in plan.cells if name.startswith("eco_repeater_")])
        # A register that the gates' moves took beyond its clock's reach goes to the nearest spare within it
        plan.pull_registers()
        if args.leaf_reach is not None:
            plan.reclock(args.leaf_reach)
        plan.buffer()
        plan.chain()
    except (ValueError, KeyError, OSError) as error:
        print(f"eco spares: FAIL {error}", file=sys.stderr)
        return 1

    used = []
    for name in sorted(plan.cells, key=lambda n: plan.assigned[n]["name"]):
        spare = plan.assigned[name]
        cluster, _, key = spare["name"].rpartition("_")
        used.append({"spare": spare["name"], "cluster": cluster, "cell": key, "master": spare["master"],
                     "function": name, "x": spare["xy"][0], "y": spare["xy"][1],
                     "farthest_pin_um": round(plan.farthest(name), 1), "pins": plan.cells[name]["pins"]})
    new_nets = sorted({net for cell in plan.cells.values() for net in cell["pins"].values()
                       if net.startswith("eco_net_")})
    with open(args.json, "w") as handle:
        json.dump({"generated_by": f"flow/eco_spares.py from {args.patch} and {args.dump}",
                   "used": [item["spare"] for item in used], "cells": used, "buffers": plan.buffers,
                   "chains": plan.chain_edits, "moves": [list(move) for move in plan.moves],
                   "new_nets": new_nets}, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by flow/eco_spares.py from {args.patch} and {args.dump}\n")
        handle.write("set eco_plan_new_nets {" + " ".join(tcl_word(n) for n in new_nets) + "}\n")
        handle.write("set eco_plan_pins {\n")
        for item in used:
            for pin, net in sorted(item["pins"].items()):
                handle.write(f"  {{{tcl_word(item['spare'])} {pin} {tcl_word(net)}}}\n")
        handle.write("}\nset eco_plan_moves {\n")
        for instance, pin, net in plan.moves:
            handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\n")
    clusters = collections.Counter(item["cluster"] for item in used)
    progress(f"{len(used)} spares used in {len(clusters)} clusters, {len(plan.buffers)} of them as repeaters; "
             f"farthest pin {max(item['farthest_pin_um'] for item in used):.1f} um")
    for item in used:
        progress(f"{item['spare']:24s} {item['master']:24s} {item['function']:40s} {item['farthest_pin_um']:6.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
