"""The binding of a functional patch measures wires as the router can lay them.

Below M6 a macro blocks the horizontal layers M2 and M4, so a wire crosses a
macro's span only upright on M5. Two points on either side of a macro are
therefore farther apart than their half perimeter, while points that a
macro separates only vertically are not.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from eco2_bind import RouteDistance, spanning_length  # noqa: E402

# A macro 20 um wide and 60 um tall, from (40, 10) to (60, 70), on a 100 by
# 100 um die.
MACRO = (40.0, 10.0, 60.0, 70.0)


def test_open_die_is_rectilinear():
    route = RouteDistance([], 100, 100)
    assert route.between((10.0, 20.0), (80.0, 50.0)) == 100.0


def test_horizontal_crossing_goes_round_the_macro():
    route = RouteDistance([MACRO], 100, 100)
    # From (30, 40) to (70, 40): up to the macro's top edge at y 70 and back,
    # 40 um across and twice 30 um upright.
    assert route.between((30.0, 40.0), (70.0, 40.0)) == 100.0
    # The nearer way round is taken: from y 15 the bottom edge is 5 um away.
    assert route.between((30.0, 15.0), (70.0, 15.0)) == 50.0


def test_upright_crossing_over_the_macro_is_direct():
    route = RouteDistance([MACRO], 100, 100)
    assert route.between((50.0, 5.0), (50.0, 80.0)) == 75.0


def test_macro_pin_leaves_sideways():
    route = RouteDistance([MACRO], 100, 100)
    # A pin on the macro's west edge reaches a cell to its west directly.
    assert route.between((40.0, 40.0), (30.0, 40.0)) <= 11.0


def test_anchor_serves_a_nearby_point():
    route = RouteDistance([MACRO], 100, 100)
    direct = route.between((30.0, 40.0), (70.0, 40.0))
    anchored = route.between((30.0, 41.0), (70.0, 40.0), (30.0, 40.0))
    assert anchored == direct + 1.0


def test_spanning_tree_of_three_points():
    route = RouteDistance([], 100, 100)
    points = [(0.0, 0.0), (10.0, 0.0), (10.0, 10.0)]
    assert spanning_length(points, route.between) == 20.0
