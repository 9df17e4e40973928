# Two layout pictures drawn at the same scale, side by side on one canvas,
# bottom edges aligned, each with its title above it.
import pya

GAP = 40
TITLE = 48

images = []
for side in ("left", "right"):
    image = pya.QImage(globals()[side])
    if image.isNull():
        raise SystemExit(f"beside image: cannot read {globals()[side]}")
    images.append((image, globals()[side + "_title"]))

width = sum(image.width() for image, _ in images) + GAP * (len(images) + 1)
height = max(image.height() for image, _ in images) + TITLE + 2 * GAP
canvas = pya.QImage(width, height, pya.QImage.Format_RGB32)
canvas.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(canvas)
font = painter.font
font.setPixelSize(TITLE * 2 // 3)
painter.setFont(font)
x = GAP
for image, title in images:
    y = height - GAP - image.height()
    painter.drawImage(x, y, image)
    painter.drawText(x, y - TITLE // 3, title)
    x += image.width() + GAP
painter.end()
if not canvas.save(out):
    raise SystemExit(f"beside image: cannot write {out}")
print(f"wrote {out}, {width} x {height} pixels")
