# ================================================================
# ingress.py - source position, marks and compressed tiles
# ================================================================

from dataclasses import dataclass, field

LANES = 6
PARTITIONS = 4
VALUES = LANES * PARTITIONS
BEATS_PER_ROW = 64
ROWS_PER_TILE = 8
BEATS_PER_TILE = BEATS_PER_ROW * ROWS_PER_TILE


@dataclass
class Beat:
    values: list
    row_end: bool = False
    tile_end: bool = False


@dataclass
class Tile:
    first_index: int
    count: int
    first_position: int
    source_tile: int
    scale: int
    close: str = ""


@dataclass
class Ingress:
    positions: list = field(default_factory=list)
    source_tiles: list = field(default_factory=list)
    tiles: list = field(default_factory=list)
    row_mark_error: bool = False
    tile_mark_error: bool = False
    row_mark_error_beats: list = field(default_factory=list)
    tile_mark_error_beats: list = field(default_factory=list)


def split(beats, scales, forced_closes=()):
    """Source position of every beat and the compressed tiles.

    scales holds R per source tile. forced_closes holds input beat indices on
    which the block closes the open compressed tile (outlier space, enable).
    """
    forced = set(forced_closes)
    result = Ingress()
    row = 0
    beat_in_row = 0
    source_tile = 0
    open_tile = None

    for index, beat in enumerate(beats):
        position = row * BEATS_PER_ROW + beat_in_row
        result.positions.append(position)
        result.source_tiles.append(source_tile)
        if open_tile is None:
            open_tile = Tile(index, 0, position, source_tile, scales[source_tile])
        open_tile.count += 1

        # mark check against the count
        if beat.row_end and beat_in_row != BEATS_PER_ROW - 1:
            result.row_mark_error = True
            result.row_mark_error_beats.append(index)
        if beat.tile_end != (position == BEATS_PER_TILE - 1):
            result.tile_mark_error = True
            result.tile_mark_error_beats.append(index)

        # row and tile close, whichever comes first
        row_close = beat.row_end or beat_in_row == BEATS_PER_ROW - 1
        early_row = beat.row_end and beat_in_row != BEATS_PER_ROW - 1
        source_close = beat.tile_end or (row_close and row == ROWS_PER_TILE - 1)

        # an early row mark closes the compressed tile; the source tile goes on
        if source_close:
            open_tile.close = "tile mark" if beat.tile_end else "count"
        elif early_row:
            open_tile.close = "row mark"
        elif index in forced:
            open_tile.close = "forced"
        if source_close or early_row or index in forced:
            result.tiles.append(open_tile)
            open_tile = None

        if source_close:
            row = 0
            beat_in_row = 0
            source_tile += 1
        elif row_close:
            row += 1
            beat_in_row = 0
        else:
            beat_in_row += 1

    # stream ends inside a tile: the enable clear closes it
    if open_tile is not None:
        open_tile.close = "end of input"
        result.tiles.append(open_tile)
    return result
