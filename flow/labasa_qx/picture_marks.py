# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/labasa_qx/picture_marks.py
#   -rd source=IN.png -rd marks=IN.marks -rd target=OUT.png
# Text needs KLayout's GUI application (-z), since in batch mode (-b) it crashes on the first font lookup.
import pya

image = pya.QImage(source)
if image.isNull():
    raise RuntimeError(f"{source}: no image read")

# MARKS
area = size = ruler = None
outlines, labels, legend = [], [], []
with open(marks, encoding="utf-8") as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind, count = fields[0], len(fields)
        if kind == "area" and count == 5:
            area = [float(value) for value in fields[1:]]
        elif kind == "font" and count == 2:
            size = int(fields[1])
        elif kind == "scale" and count == 2:
            ruler = float(fields[1])
        elif kind == "outline" and count == 6:
            outlines.append((fields[1], [float(value) for value in fields[2:]]))
        elif kind == "label" and count >= 6 and fields[2] in ("normal", "bold"):
            labels.append((fields[1], fields[2] == "bold", float(fields[3]), float(fields[4]), " ".join(fields[5:])))
        elif kind == "legend" and count >= 4 and fields[1] in ("text", "fill", "outline", "line"):
            legend.append((fields[1], fields[2], " ".join(fields[3:])))
        else:
            raise RuntimeError(f"{marks}:{number}: cannot read '{line.strip()}'")
if area is None or size is None or ruler is None or not legend:
    raise RuntimeError(f"{marks}: area, font, scale or legend missing")

x0, y0, x1, y1 = area
pixels = image.width() / (x1 - x0)
if abs(image.height() - (y1 - y0) * pixels) > 2:
    raise RuntimeError(f"{source}: {image.width()} x {image.height()} px does not match the area {area}")


def font(bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def colour(name, alpha=255):
    chosen = pya.QColor(name)
    if not chosen.isValid():
        raise RuntimeError(f"{marks}: no colour {name}")
    chosen.setAlpha(alpha)
    return chosen


def pen(name, width):
    drawn = pya.QPen(pya.QBrush(colour(name)), width)
    drawn.setJoinStyle(pya.Qt.MiterJoin)
    return drawn


# LEGEND ROWS
# Items run left to right and wrap, clear of the scale bar at the right.
metrics = pya.QFontMetricsF(font())
swatch = 1.4 * size
gap = 0.5 * size
bar = ruler * pixels
bar_text = f"{ruler:g} \u00b5m"
right = image.width() - size - bar - gap - metrics.horizontalAdvance(bar_text)
rows = [[]]
x = size
for style, name, text in legend:
    span = metrics.horizontalAdvance(text) + (0 if style == "text" else swatch + gap)
    if x + span > right and rows[-1]:
        rows.append([])
        x = size
    rows[-1].append((x, style, name, text))
    x += span + 2 * size
row_height = 2.0 * size
strip = int(round(len(rows) * row_height))

result = pya.QImage(image.width(), image.height() + strip, pya.QImage.Format_ARGB32)
result.fill(pya.QColor(40, 40, 40))
painter = pya.QPainter(result)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.drawImage(pya.QPointF(0, strip), image)


def point(x, y):
    return pya.QPointF((x - x0) * pixels, (y1 - y) * pixels + strip)


# OUTLINES
painter.setBrush(pya.QBrush())
for name, (bx0, by0, bx1, by1) in outlines:
    painter.setPen(pen(name, 2.0))
    painter.drawRect(pya.QRectF(point(bx0, by1), point(bx1, by0)))

# LABELS ON A DARK BACKING
for name, bold, x, y, text in labels:
    painter.setFont(font(bold))
    measure = pya.QFontMetricsF(font(bold))
    width = measure.horizontalAdvance(text)
    centre = point(x, y)
    top = centre.y - 0.5 * measure.height()
    painter.fillRect(pya.QRectF(centre.x - 0.5 * width - 3, top, width + 6, measure.height()), colour("black", 190))
    painter.setPen(colour(name))
    painter.drawText(pya.QPointF(centre.x - 0.5 * width, top + measure.ascent()), text)

# LEGEND AND SCALE BAR
painter.setPen(pen("gray", 1.0))
painter.drawLine(pya.QPointF(0, strip - 0.5), pya.QPointF(result.width(), strip - 0.5))
painter.setFont(font())
for index, row in enumerate(rows):
    middle = (index + 0.5) * row_height
    baseline = middle - 0.5 * metrics.height() + metrics.ascent()
    for x, style, name, text in row:
        box = pya.QRectF(x, middle - 0.35 * size, swatch, 0.7 * size)
        if style == "fill":
            painter.setPen(pen(name, 1.0))
            painter.setBrush(pya.QBrush(colour(name, 110)))
            painter.drawRect(box)
            painter.setBrush(pya.QBrush())
        elif style == "outline":
            painter.setPen(pen(name, 2.0))
            painter.drawRect(box)
        elif style == "line":
            painter.setPen(pen(name, 3.0))
            painter.drawLine(pya.QPointF(x, middle), pya.QPointF(x + swatch, middle))
        if style != "text":
            x += swatch + gap
        painter.setPen(colour("white" if style != "text" else name))
        painter.drawText(pya.QPointF(x, baseline), text)

start = image.width() - size - bar
middle = 0.5 * row_height
painter.setPen(pen("white", 2.0))
painter.drawLine(pya.QPointF(start, middle), pya.QPointF(start + bar, middle))
for end in (start, start + bar):
    painter.drawLine(pya.QPointF(end, middle - 0.3 * size), pya.QPointF(end, middle + 0.3 * size))
painter.drawText(pya.QPointF(start - gap - metrics.horizontalAdvance(bar_text),
                             middle - 0.5 * metrics.height() + metrics.ascent()), bar_text)
painter.end()

if not result.save(target):
    raise RuntimeError(f"{target}: not written")
print(f"picture: {target} ({result.width()} x {result.height()} px)")
