"""The port buffer check on small netlists: it passes where each port meets a
buffer first, at the top or inside a partition, and fails otherwise."""

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "port_buffers.py"

BLOCK = """
module blk (a, b, y);
 input [1:0] a;
 input b;
 output y;
 BUFx2_ASAP7_75t_R in0 (.A(a[0]), .Y(n0));
 BUFx2_ASAP7_75t_R in1 (.A(a[1]), .Y(n1));
 AND2x2_ASAP7_75t_R g (.A(n0), .B(n1), .Y(n2));
 BUFx2_ASAP7_75t_R out0 (.A(n2), .Y(y));
endmodule
"""

TOP = """
module top (p, q, r, z, z2);
 input [1:0] p;
 input q;
 input r;
 output z;
 output z2;
 blk u0 (.a({p[1], p[0]}), .b(q), .y(z));
 BUFx2_ASAP7_75t_R ob (.A(z), .Y(z2));
 BUFx2_ASAP7_75t_R ib (.A(r), .Y(rr));
 DFFHQNx1_ASAP7_75t_R f (.CLK(rr), .D(z), .QN(x));
endmodule
"""


def run(tmp_path, top, block):
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "blk.v").write_text(block)
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "top.v"),
                           "--block", str(tmp_path / "blk.v")], capture_output=True, text=True)


def test_buffered_ports_pass(tmp_path):
    result = run(tmp_path, TOP, BLOCK)
    assert result.returncode == 0, result.stdout
    assert "PORT BUFFERS PASS" in result.stdout
    assert "6 port bits; 2 meet a buffer of the top, 3 meet only partition pins" in result.stdout
    assert "1 meet both" in result.stdout
    assert "blk/b meets nothing inside the partition" in result.stdout


def test_logic_at_a_partition_pin_fails(tmp_path):
    result = run(tmp_path, TOP, BLOCK.replace("BUFx2_ASAP7_75t_R in1", "INVx1_ASAP7_75t_R in1"))
    assert result.returncode == 1
    assert "p[1] (input): u0/a[1]: meets u0/in1/A" in result.stdout


def test_logic_at_a_top_port_fails(tmp_path):
    result = run(tmp_path, TOP.replace(".CLK(rr)", ".CLK(r)"), BLOCK)
    assert result.returncode == 1
    assert "r (input): meets f/CLK" in result.stdout


def test_output_from_logic_fails(tmp_path):
    result = run(tmp_path, TOP, BLOCK.replace("BUFx2_ASAP7_75t_R out0", "INVx1_ASAP7_75t_R out0"))
    assert result.returncode == 1
    assert "z (output): u0/y: driven by logic" in result.stdout
    result = run(tmp_path, TOP.replace("BUFx2_ASAP7_75t_R ob", "INVx1_ASAP7_75t_R ob"), BLOCK)
    assert result.returncode == 1
    assert "z2 (output): driven by logic" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    result = run(tmp_path, TOP.replace(".A(r)", "A r"), BLOCK)
    assert result.returncode == 2
    assert "can't read" in result.stdout
