import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))

import lef_compare  # noqa: E402

BLOCK = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  CLASS BLOCK ;
  SIZE 40 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.852000 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  4.76 9.515 4.9 10 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  6.6 0 6.74 0.485 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  7.52 0 7.66 0.485 ;
    END
  END data[1]
  PIN vccd1
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT  2 1 3.6 9 ;
        RECT  22 1 23.6 9 ;
    END
  END vccd1
  OBS
    LAYER met1 ;
     RECT  0 0 40 10 ;
  END
END block
END LIBRARY
"""


def differences(text):
    reference_text = lef_compare.write_reference(lef_compare.read_lef(BLOCK), "1.0", "0000000", "test")
    reference = lef_compare.read_reference(reference_text)
    return lef_compare.compare(reference, lef_compare.read_lef(text))


# PASSING ABSTRACTS

def test_unchanged_abstract_passes():
    assert differences(BLOCK) == []


def test_antenna_values_and_rectangle_order_are_free():
    text = BLOCK.replace("0.852000", "1.200000")
    text = text.replace("RECT  2 1 3.6 9 ;\n        RECT  22 1 23.6 9 ;", "RECT  22 1 23.6 9 ;\n        RECT  3.6 9 2 1 ;")
    assert differences(text) == []


# FAILING ABSTRACTS

def test_pin_moved_by_one_track_fails():
    moved = BLOCK.replace("RECT  6.6 0 6.74 0.485 ;", "RECT  7.06 0 7.2 0.485 ;")
    assert moved != BLOCK
    found = differences(moved)
    assert len(found) == 1
    assert found[0].startswith("pin data[0] shapes differ")


def test_swapped_pin_order_fails():
    first = BLOCK[BLOCK.index("  PIN data[0]"):BLOCK.index("  PIN data[1]")]
    second = BLOCK[BLOCK.index("  PIN data[1]"):BLOCK.index("  PIN vccd1")]
    swapped = BLOCK.replace(first + second, second + first)
    assert swapped != BLOCK
    found = differences(swapped)
    assert len(found) == 1
    assert found[0].startswith("pin order differs from position 2")


@pytest.mark.parametrize("old, new", [
    ("DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER met2 ;\n        RECT  6.6",
     "DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER met2 ;\n        RECT  6.6"),
    ("LAYER met2 ;\n        RECT  4.76", "LAYER met3 ;\n        RECT  4.76"),
    ("SIZE 40 BY 10 ;", "SIZE 40.46 BY 10 ;"),
    ("data[1]", "data[2]"),
    ("RECT  22 1 23.6 9 ;", "RECT  22 1 23.6 8 ;"),
])
def test_changed_boundary_fails(old, new):
    assert old in BLOCK
    assert differences(BLOCK.replace(old, new)) != []


@pytest.mark.parametrize("old, new", [
    ("END LIBRARY\n", ""),
    ("RECT  7.52 0 7.66 0.485 ;", "POLYGON 7.52 0 7.66 0 7.66 0.485 7.52 0.485 ;"),
    ("SIZE 40 BY 10 ;", ""),
    ("END data[1]", "END data"),
])
def test_unparsed_abstract_fails(old, new):
    assert old in BLOCK
    with pytest.raises(lef_compare.AbstractError):
        lef_compare.read_lef(BLOCK.replace(old, new, 1))


def test_broken_table_fails():
    table = lef_compare.write_reference(lef_compare.read_lef(BLOCK), "1.0", "0000000", "test")
    with pytest.raises(lef_compare.AbstractError):
        lef_compare.read_reference(table.replace("    met2 6.6 0 6.74 0.485", "    met2 6.6 0 6.74"))


# DERIVED TABLE

def derived_differences(text):
    table = lef_compare.write_reference(lef_compare.read_lef(BLOCK), "1.0", "0000000", "test")
    source = lef_compare.read_reference(table)
    derived = lef_compare.derive_reference(source, "2.2", lef_compare.number("41"), lef_compare.number("12"))
    reference = lef_compare.read_reference(lef_compare.write_reference(derived, "2.2", "0000000", "test", "test"))
    return lef_compare.compare(reference, lef_compare.read_lef(text))


GROWN = (BLOCK.replace("SIZE 40 BY 10 ;", "SIZE 41 BY 12 ;")
         .replace("RECT  4.76 9.515 4.9 10 ;", "RECT  4.76 11.515 4.9 12 ;")
         .replace("RECT  2 1 3.6 9 ;\n        RECT  22 1 23.6 9 ;", "RECT  2 1 3.6 11 ;\n        RECT  30 1 31.6 11 ;")
         .replace("RECT  0 0 40 10 ;", "RECT  0 0 41 12 ;"))


def test_grown_outline_with_north_pins_raised_passes():
    assert derived_differences(GROWN) == []


@pytest.mark.parametrize("old, new", [
    ("RECT  4.76 11.515 4.9 12 ;", "RECT  4.76 9.515 4.9 10 ;"),
    ("RECT  6.6 0 6.74 0.485 ;", "RECT  7.06 0 7.2 0.485 ;"),
    ("SIZE 41 BY 12 ;", "SIZE 41 BY 12.46 ;"),
    ("RECT  0 0 41 12 ;", "RECT  0 0 40 10 ;"),
    ("vccd1", "vccd2"),
])
def test_grown_outline_with_a_changed_boundary_fails(old, new):
    assert old in GROWN
    assert derived_differences(GROWN.replace(old, new)) != []


def test_table_of_an_east_pin_is_not_derived():
    east = BLOCK.replace("RECT  7.52 0 7.66 0.485 ;", "RECT  39.515 5 40 5.14 ;")
    source = lef_compare.read_reference(lef_compare.write_reference(lef_compare.read_lef(east), "1.0", "0", "test"))
    with pytest.raises(lef_compare.AbstractError):
        lef_compare.derive_reference(source, "2.2", lef_compare.number("41"), lef_compare.number("12"))
