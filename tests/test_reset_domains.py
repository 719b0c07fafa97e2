import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "checks" / "reset_domains"
sys.path.insert(0, str(CHECK))

import reset_domains  # noqa: E402

LIBERTY = """
library (cells) {
  cell ("sky130_fd_sc_hd__dfxtp_1") {
    ff ("IQ","IQ_N") {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin ("CLK") {
      direction : "input";
    }
    pin ("D") {
      direction : "input";
    }
    pin ("Q") {
      direction : "output";
    }
  }
  cell ("sky130_fd_sc_hd__dfrtp_1") {
    ff ("IQ","IQ_N") {
      clear : "!RESET_B";
      clocked_on : "CLK";
      next_state : "D";
    }
    pin ("CLK") {
      direction : "input";
    }
    pin ("D") {
      direction : "input";
    }
    pin ("RESET_B") {
      direction : "input";
    }
    pin ("Q") {
      direction : "output";
    }
  }
  cell ("sky130_fd_sc_hd__and2_1") {
    pin ("A") {
      direction : "input";
    }
    pin ("B") {
      direction : "input";
    }
    pin ("X") {
      direction : "output";
    }
  }
  cell ("sky130_fd_sc_hd__conb_1") {
    pin ("HI") {
      direction : "output";
    }
    pin ("LO") {
      direction : "output";
    }
  }
  cell ("sky130_fd_sc_hd__sdlclkp_4") {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    pin ("CLK") {
      direction : "input";
    }
    pin ("GATE") {
      direction : "input";
    }
    pin ("SCE") {
      direction : "input";
    }
    pin ("GCLK") {
      direction : "output";
    }
  }
}
"""

# A reset synchronizer, a copy of its output taken on the clock, and kept registers loaded through either
NETLIST = r"""
module top(clk, rst_n, load);
  input clk;
  input rst_n;
  input load;
  sky130_fd_sc_hd__conb_1 tie (
    .HI(one),
    .LO(zero)
  );
  sky130_fd_sc_hd__dfrtp_1 \sync.last  (
    .CLK(clk),
    .D(one),
    .RESET_B(rst_n),
    .Q(running)
  );
  sky130_fd_sc_hd__dfxtp_1 \running_seen  (
    .CLK(clk),
    .D(running),
    .Q(running_in_step)
  );
  sky130_fd_sc_hd__and2_1 good_enable (
    .A(load),
    .B(running_in_step),
    .X(good_load)
  );
  sky130_fd_sc_hd__and2_1 bad_enable (
    .A(load),
    .B(running),
    .X(bad_load)
  );
  sky130_fd_sc_hd__dfxtp_1 \good.pointer[0]$_DFF_  (
    .CLK(clk),
    .D(good_load),
    .Q(good_pointer)
  );
  sky130_fd_sc_hd__dfxtp_1 \bad.pointer[0]$_DFF_  (
    .CLK(clk),
    .D(bad_load),
    .Q(bad_pointer)
  );
  sky130_fd_sc_hd__dfrtp_1 \flushed.state$_DFF_  (
    .CLK(clk),
    .D(bad_load),
    .RESET_B(running),
    .Q(state)
  );
  sky130_fd_sc_hd__sdlclkp_4 \gate  (
    .CLK(clk),
    .GATE(running),
    .SCE(zero),
    .GCLK(gated_clk)
  );
  sky130_fd_sc_hd__dfxtp_1 \gated.pointer[0]$_DFF_  (
    .CLK(gated_clk),
    .D(load),
    .Q(gated_pointer)
  );
endmodule
"""


def run(tmp_path, capsys, groups):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "netlist.v").write_text(NETLIST)
    (tmp_path / "groups.tsv").write_text("".join("%s\trst_n\t%s\n" % group for group in groups))
    status = reset_domains.main(["--netlist", str(tmp_path / "netlist.v"), "--groups", str(tmp_path / "groups.tsv"),
                                 "--liberty", str(tmp_path / "cells.lib")])
    return status, capsys.readouterr().out.splitlines()


def test_enable_taken_in_step_passes(tmp_path, capsys):
    status, lines = run(tmp_path, capsys, [("in step", "good.pointer[*"), ("flushed", "flushed.*")])
    assert status == 0
    assert lines[-1] == "RESET DOMAINS PASS 2 groups, 2 registers"


def test_enable_from_reset_fails_with_path(tmp_path, capsys):
    status, lines = run(tmp_path, capsys, [("direct", "bad.pointer[*")])
    assert status == 1
    assert "    data path: sync.last -> bad_enable -> bad.pointer[0]$_DFF_" in lines
    assert lines[-1] == "RESET DOMAINS FAIL 1 of 1 groups: direct"


def test_clock_gate_enable_from_reset_fails(tmp_path, capsys):
    status, lines = run(tmp_path, capsys, [("gated", "gated.pointer[*")])
    assert status == 1
    assert "    clock enable path: sync.last -> gate -> gated.pointer[0]$_DFF_" in lines


def test_group_without_register_fails(tmp_path, capsys):
    status, lines = run(tmp_path, capsys, [("in step", "good.pointer[*"), ("renamed", "old.pointer[*")])
    assert status == 1
    assert "  no register matches old.pointer[*" in lines
    assert lines[-1] == "RESET DOMAINS FAIL 1 of 2 groups: renamed"


def test_missing_netlist_fails(tmp_path, capsys):
    status = reset_domains.main(["--netlist", str(tmp_path / "none.v"), "--groups", str(tmp_path / "none.tsv"),
                                 "--liberty", str(tmp_path / "none.lib")])
    assert status == 1
    assert capsys.readouterr().out.startswith("RESET DOMAINS FAIL could not run")
