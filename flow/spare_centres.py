"""Centres of the spare-cell sets: few enough points that every register lies within a reach of one.

Reads lines "x y" (register centres in um) and writes lines "x y" (set centres in um), ordered from
south-west to north-east. Greedy set cover on a 10 um grid: the grid square that brings the most
registers not yet in reach (Manhattan distance at most the reach, taken to the square's centre) is taken
next, ties to the lowest square, until every register is in reach. The result depends only on the
input, so a run repeats.

    spare_centres.py REGISTERS REACH_UM > CENTRES
"""

import heapq
import sys

GRID = 10.0


def main():
    path, reach = sys.argv[1], float(sys.argv[2])
    points = [tuple(map(float, line.split())) for line in open(path) if line.strip()]
    if not points:
        sys.exit("spare_centres.py: no register in " + path)
    # Registers by grid square.
    squares = {}
    for number, (x, y) in enumerate(points):
        squares.setdefault((int(x // GRID), int(y // GRID)), []).append((number, x, y))
    span = int(reach // GRID) + 1
    candidates = sorted(squares)
    centre = {key: ((key[0] + 0.5) * GRID, (key[1] + 0.5) * GRID) for key in candidates}

    def in_reach(key):
        cx, cy = centre[key]
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-(span - abs(dx)) - 1, span - abs(dx) + 2):
                for number, x, y in squares.get((key[0] + dx, key[1] + dy), ()):
                    if abs(x - cx) + abs(y - cy) <= reach:
                        found.append(number)
        return found

    # Lazy greedy: a square's gain only falls as registers come into reach, so a stale gain at the top
    # of the heap is counted again before the square is taken.
    reach_of = {key: set(in_reach(key)) for key in candidates}
    left = set(range(len(points)))
    heap = [(-len(reach_of[key]), key[1], key[0]) for key in candidates]
    heapq.heapify(heap)
    chosen = []
    while left:
        if not heap:
            sys.exit("spare_centres.py: a register is out of reach of every square")
        gain, ky, kx = heapq.heappop(heap)
        key = (kx, ky)
        now = len(reach_of[key] & left)
        if now == 0:
            continue
        if heap and (-now, ky, kx) > heap[0]:
            heapq.heappush(heap, (-now, ky, kx))
            continue
        left -= reach_of[key]
        chosen.append(centre[key])
    for x, y in sorted(chosen, key=lambda point: (point[1], point[0])):
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
