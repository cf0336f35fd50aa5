# A gate of 0.13 um by 1 um with a 2 mm Metal1 wire and no diode, for the stricter antenna deck
# (runs/release-1.3/antenna_strict.txt). Run with a Python that has the klayout module.
import klayout.db as db
ly=db.Layout(); ly.dbu=0.001
top=ly.create_cell('bad_antenna')
def box(l,d,x1,y1,x2,y2): top.shapes(ly.layer(l,d)).insert(db.Box(int(x1*1000),int(y1*1000),int(x2*1000),int(y2*1000)))
box(1,0,0,0,2,1)          # Activ
box(5,0,0.935,-0.3,1.065,1.3)  # GatPoly across it (0.13 um gate)
box(5,0,0.8,1.3,1.2,1.7)  # poly pad
box(6,0,0.92,1.42,1.08,1.58)  # contact
box(8,0,0.8,1.35,1.2,1.65)  # Metal1 over the contact
box(8,0,1.0,1.35,2001.0,1.55)  # long Metal1 wire
ly.write('bad_antenna.gds')
