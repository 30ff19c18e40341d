import csv
import struct
import sys
import zlib

# usage: ir_map.py IR_FOLDER SUPPLY_VOLTS IMAGE
# Draws the static drop of VDD (left) and VSS (right) from sign-off's per-pin
# voltages, each cell of the map showing the worst pin inside it, from blue at
# no drop to red at the worst drop of either net.
folder, supply, image = sys.argv[1], float(sys.argv[2]), sys.argv[3]
size = 300
gap = 20


def drops(net):
    pins = []
    with open(f"{folder}/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            pins.append((float(row["X location"]), float(row["Y location"]), drop))
    return pins


maps = {net: drops(net) for net in ("VDD", "VSS")}
every = [pin for pins in maps.values() for pin in pins]
x_low = min(p[0] for p in every)
y_low = min(p[1] for p in every)
span = max(max(p[0] for p in every) - x_low, max(p[1] for p in every) - y_low)
worst = max(p[2] for p in every)

# worst drop per map cell
grids = {}
for net, pins in maps.items():
    grid = [[None] * size for _ in range(size)]
    for x, y, drop in pins:
        col = min(size - 1, int((x - x_low) / span * size))
        row = min(size - 1, int((1.0 - (y - y_low) / span) * size))
        if grid[row][col] is None or drop > grid[row][col]:
            grid[row][col] = drop
    grids[net] = grid


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    t = drop / worst if worst > 0 else 0.0
    return (int(255 * t), int(80 * (1 - abs(2 * t - 1))), int(255 * (1 - t)))


rows = []
for r in range(size):
    line = bytearray([0])
    for net in ("VDD", "VSS"):
        for c in range(size):
            line += bytes(colour(grids[net][r][c]))
        if net == "VDD":
            line += bytes((255, 255, 255)) * gap
    rows.append(bytes(line))

width = 2 * size + gap


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, size, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
    out.write(chunk(b"IEND", b""))

for net, pins in maps.items():
    print(f"{net}: {len(pins)} pins, worst drop {1000 * max(p[2] for p in pins):.2f} mV")
print(f"scale: blue 0 mV to red {1000 * worst:.2f} mV")
