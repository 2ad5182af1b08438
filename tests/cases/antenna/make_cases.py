# Generator of the antenna check's test layouts (run by `make check-antenna-cases`,
# which writes them to the build folder; no layout is committed). Each case is an
# sg13g2_inv_1 whose input A is joined from Metal1 by a Via1 to a Metal2 wire:
#   short  20 um of wire, far under the limit             -> the check passes
#   long   600 um of wire, no diode                        -> the check fails
#   diode  the long wire with an sg13g2_antennanp at its far end, joined on
#          Metal2, so the diode counts from Metal2 on       -> the check passes
#   diode_m3  the same diode joined to the wire only through a Metal3 jumper,
#          so that it counts from Metal3 on and the Metal2 wire stands
#          alone at Metal2 (the kit's own deck passes this one) -> the check fails
# Usage: python3 make_cases.py STDCELL_GDS OUT_DIR
import sys
import klayout.db as kdb

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
WIRE = 0.20          # Metal2 width, um
VIA = 0.19           # Via1 edge, um
# input pin of sg13g2_inv_1 and of sg13g2_antennanp (LEF, Metal1), um
INV_A = (0.4675, 1.685)


def square(x, y, edge):
    return kdb.DBox(x - edge / 2, y - edge / 2, x + edge / 2, y + edge / 2)


def case(library, out_dir, name, length, diode, jumper=0.0):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layout.read(library)
    top = layout.create_cell(name)
    inv = layout.cell("sg13g2_inv_1")
    top.insert(kdb.DCellInstArray(inv.cell_index(), kdb.DTrans(0, 0)))
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)
    x, y = INV_A
    top.shapes(v1).insert(kdb.DBox(x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2))
    top.shapes(m2).insert(kdb.DBox(x - 0.15, y - WIRE / 2, x + length, y + WIRE / 2))
    if diode:
        antenna = layout.cell("sg13g2_antennanp")
        # the diode's pin shape, read from its Metal1 pin layer (8/2) or drawn
        # Metal1 (8/0) where the GDS has no pin layer
        box = None
        for layer in ((8, 2), (8, 0)):
            index = layout.find_layer(*layer)
            if index is None:
                continue
            for shape in antenna.shapes(index).each():
                b = shape.dbbox()
                # the pin sits between the rails (rails span y 0..0.3 and 3.48..3.78)
                if b.bottom > 0.4 and b.top < 3.4:
                    box = b
                    break
            if box is not None:
                break
        if box is None:
            raise SystemExit("no Metal1 pin shape in sg13g2_antennanp")
        # place the diode so that its pin centre lies under the wire's far end
        cx, cy = box.center().x, box.center().y
        end = x + length + jumper
        dx, dy = end - cx, y - cy
        top.insert(kdb.DCellInstArray(antenna.cell_index(), kdb.DTrans(dx, dy)))
        top.shapes(v1).insert(square(end, y, VIA))
        if jumper > 0:
            # a separate Metal2 stub over the diode, joined to the wire's end by Metal3
            v2 = layout.layer(*VIA2)
            m3 = layout.layer(*METAL3)
            top.shapes(m2).insert(kdb.DBox(end - 0.3, y - WIRE / 2, end + 0.15, y + WIRE / 2))
            top.shapes(v2).insert(square(x + length - 0.05, y, VIA))
            top.shapes(v2).insert(square(end - 0.2, y, VIA))
            top.shapes(m3).insert(kdb.DBox(x + length - 0.2, y - 0.15, end - 0.05, y + 0.15))
    for cell in list(layout.top_cells()):
        if cell.name != name:
            cell.prune_cell()
    layout.write(f"{out_dir}/{name}.gds")


def main():
    library, out_dir = sys.argv[1], sys.argv[2]
    case(library, out_dir, "short", 20.0, False)
    case(library, out_dir, "long", 600.0, False)
    case(library, out_dir, "diode", 600.0, True)
    case(library, out_dir, "diode_m3", 600.0, True, jumper=5.0)


if __name__ == "__main__":
    main()
