# Run as: klayout -b -r flow/labasa_qx/picture_shrink.py -rd source=IN.png -rd target=OUT.png -rd width=800
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"{source}: no image read")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
if not small.save(target):
    raise RuntimeError(f"{target}: not written")
print(f"picture: {target} ({small.width()} x {small.height()} px)")
