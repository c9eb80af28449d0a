import argparse
import glob
import os
import re

import klayout.db as kdb


def window_boxes(folder):
    boxes = {}
    for path in glob.glob(os.path.join(folder, "window*.gds")):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        # The die outline and the supply straps reach past the window in their own direction, so
        # the window's x extent is read from the vertical M7 shapes and its y extent from the
        # horizontal M6 shapes, which the clip cuts across.
        vertical = top.dbbox_per_layer(layout.layer(70, 0))
        horizontal = top.dbbox_per_layer(layout.layer(60, 0))
        if vertical.empty() or horizontal.empty():
            raise SystemExit("no M6 or M7 shapes in %s" % path)
        box = kdb.DBox(vertical.left, horizontal.bottom, vertical.right, horizontal.top)
        boxes[int(re.search(r"window(\d+)\.gds$", path).group(1))] = (box.left, box.bottom, box.right, box.top)
    if not boxes:
        raise SystemExit("no window GDS in %s" % folder)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="NAME=FOLDER of a sign-off drc run's drc folder")
    parser.add_argument("--keep", help="an earlier listing whose runs are kept, for runs whose folders are gone")
    parser.add_argument("--out", required=True)
    parser.add_argument("--die", nargs=2, type=float, default=(300.402, 250.29))
    parser.add_argument("--grid", nargs=2, type=int, default=(31, 26), help="windows across and up the die")
    arguments = parser.parse_args()
    with open(arguments.out, "w") as out:
        out.write("run,window,column,row,x0_um,y0_um,x1_um,y1_um\n")
        step_x = arguments.die[0] / arguments.grid[0]
        step_y = arguments.die[1] / arguments.grid[1]
        cells = {}
        names = [run.split("=", 1)[0] for run in arguments.runs]
        if arguments.keep:
            with open(arguments.keep) as earlier:
                for line in list(earlier)[1:]:
                    name, window, column, row = line.split(",")[:4]
                    if name in names:
                        continue
                    cells.setdefault(name, set()).add((int(column), int(row)))
                    out.write(line if line.endswith("\n") else line + "\n")
        if not cells and not arguments.runs:
            raise SystemExit("no runs given")
        for run in arguments.runs:
            name, folder = run.split("=", 1)
            for window, (x0, y0, x1, y1) in sorted(window_boxes(folder).items()):
                column = min(int((x0 + x1) / 2 / step_x), arguments.grid[0] - 1)
                row = min(int((y0 + y1) / 2 / step_y), arguments.grid[1] - 1)
                cells.setdefault(name, set()).add((column, row))
                out.write("%s,%d,%d,%d,%.2f,%.2f,%.2f,%.2f\n" % (name, window, column, row, x0, y0, x1, y1))
    union = set().union(*cells.values())
    for name, found in cells.items():
        print("WINDOWS %s: %d windows" % (name, len(found)))
    print("WINDOWS together: %d of %d" % (len(union), arguments.grid[0] * arguments.grid[1]))


if __name__ == "__main__":
    main()
