import pya

# Every cell is below a pixel at this size, so the picture is drawn large and scaled down smoothly.
image = pya.QImage(source)
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation)
small.convertToFormat(pya.QImage.Format_Indexed8).save(target, "PNG")
