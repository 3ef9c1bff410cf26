# ----------------------------------------------------------------------------
# eco_picture.py  Picture of an ECO's cells over the base's
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                name = words[1]
            elif name and len(words) >= 4 and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    cells = {}
    for entry in section.split(';'):
        words = entry.split()
        if len(words) < 3:
            continue
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED') and words[index + 1] == '(':
                cells[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base', help='final DEF of the base')
    parser.add_argument('eco', help='final DEF of the ECO')
    parser.add_argument('png')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--width', type=int, default=1600)
    parser.add_argument('--congestion', help="global route's congestion report of the patch")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    _, _, base = components(arguments.base)
    units, die, eco = components(arguments.eco)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('eco')
    kinds = ('die', 'macro', 'base', 'moved', 'added', 'congestion')
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(kinds, 1)}
    top.shapes(layers['die']).insert(db.Box(*die))
    for name, (master, x, y, orient) in eco.items():
        if FILL.match(master):
            continue
        if master not in sizes:
            sys.exit('eco_picture: no size for %s' % master)
        width, height = (round(value * units) for value in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        kind = 'macro' if width > 5 * units and height > 5 * units else 'base'
        if name not in base:
            kind = 'added'
        elif base[name][1:] != (x, y, orient):
            kind = 'moved'
        top.shapes(layers[kind]).insert(db.Box(x, y, x + width, y + height))

    # Each gcell edge over its capacity is drawn 3 um wide, so that it shows
    if arguments.congestion:
        text = open(arguments.congestion).read()
        for match in re.finditer(r'bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)', text):
            x0, y0, x1, y1 = (float(value) * units for value in match.groups())
            half = 1.5 * units
            centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
            top.shapes(layers['congestion']).insert(
                db.Box(int(centre_x - half), int(centre_y - half), int(centre_x + half), int(centre_y + half)))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    colours = {'die': 0x404040, 'macro': 0x3060c0, 'base': 0xb0b0b0, 'moved': 0xf0a000, 'added': 0xe02020,
               'congestion': 0x00a000}
    for kind, index in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = '%d/0' % (kinds.index(kind) + 1)
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0 if kind in ('base', 'moved', 'added') else 1
        if kind == 'congestion':
            properties.width = 2
        if kind != 'congestion':
            properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.max_hier()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.png, arguments.width, height)


if __name__ == '__main__':
    main()
