import math

# The kit's manufacturing grid in um. The keep-out's centre is put on it
# before the half size is added, so that all four edges land on it. The
# floorplan script places the blockages by the same rule.
GRID = 0.005


def specified_center(settings, die):
    share_x, share_y = (float(value) for value in settings["KEEPOUT_CENTER"].split())
    return die[0] + share_x * (die[2] - die[0]), die[1] + share_y * (die[3] - die[1])


# the keep-out in database units, from the die (x0, y0, x1, y1) in the same units
def keepout_box(settings, die, dbu=1000):
    grid = round(GRID * dbu)
    size = round(float(settings["KEEPOUT_SIZE"]) * dbu)
    if size % (2 * grid):
        raise ValueError(f"a keep-out of {size} units has no half size on the {grid}-unit grid")
    half = size // 2
    center_x, center_y = (math.floor(value / grid + 0.5) * grid for value in specified_center(settings, die))
    return center_x - half, center_y - half, center_x + half, center_y + half
