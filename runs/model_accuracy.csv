view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank4/req_reuse,flat,118.6,121.3,2.7,
bank,SS,bank input,setup,u_bank7/fill_valid,flat,126.6,129.4,2.8,
bank,SS,bank input,setup,u_bank7/commit_tag[24],flat,135.0,137.5,2.5,
bank,SS,bank input,setup,u_bank7/req_reuse,flat,139.4,142.4,3.0,
bank,SS,bank input,setup,u_bank0/req_reuse,flat,141.1,143.5,2.4,
bank,SS,bank input,hold,u_bank1/alloc_way[0],flat,213.0,212.5,-0.5,
bank,SS,bank input,hold,u_bank1/alloc_set[4],flat,213.2,213.2,0.0,
bank,SS,bank input,hold,u_bank1/alloc_way[1],flat,213.8,213.7,-0.1,
bank,SS,bank input,hold,u_bank1/snp_set[2],flat,218.4,218.0,-0.4,
bank,SS,bank input,hold,u_bank1/fill_data[175],flat,227.6,227.0,-0.6,
bank,SS,bank output,setup,u_bank0/win_data[76],flat,139.2,144.2,5.0,
bank,SS,bank output,setup,u_bank0/win_data[201],flat,175.3,170.6,-4.7,
bank,SS,bank output,setup,u_bank4/win_data[157],flat,175.5,173.0,-2.5,
bank,SS,bank output,setup,u_bank0/win_data[6],flat,175.6,175.7,0.1,
bank,SS,bank output,setup,u_bank3/win_data[122],flat,178.8,177.2,-1.6,
bank,SS,bank output,hold,u_bank6/win_data[136],flat,80.6,88.6,8.0,
bank,SS,bank output,hold,u_bank1/ret_miss,flat,85.2,89.6,4.4,
bank,SS,bank output,hold,u_bank6/win_data[228],flat,86.1,94.9,8.8,
bank,SS,bank output,hold,u_bank6/win_data[213],flat,91.4,99.1,7.7,
bank,SS,bank output,hold,u_bank6/win_data[196],flat,91.4,97.8,6.4,
bank,FF,bank input,setup,u_bank7/commit_tag[2],flat,544.7,546.7,2.0,
bank,FF,bank input,setup,u_bank7/commit_tag[11],flat,553.1,555.1,2.0,
bank,FF,bank input,setup,u_bank7/commit_tag[9],flat,555.8,557.6,1.8,
bank,FF,bank input,setup,u_bank7/commit_tag[10],flat,558.4,560.5,2.1,
bank,FF,bank input,setup,u_bank7/commit_tag[27],flat,560.3,562.2,1.9,
bank,FF,bank input,hold,u_bank1/fill_data[170],flat,79.7,79.4,-0.3,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,80.5,80.9,0.4,
bank,FF,bank input,hold,u_bank2/alloc_valid,flat,83.0,83.1,0.1,
bank,FF,bank input,hold,u_bank1/alloc_set[2],flat,86.4,86.2,-0.2,
bank,FF,bank input,hold,u_bank1/alloc_way[1],flat,86.5,86.1,-0.4,
bank,FF,bank output,setup,u_bank0/win_data[76],flat,485.0,492.8,7.8,
bank,FF,bank output,setup,u_bank0/win_data[124],flat,501.6,505.2,3.6,
bank,FF,bank output,setup,u_bank0/win_data[213],flat,505.1,510.3,5.2,
bank,FF,bank output,setup,u_bank0/win_data[122],flat,507.6,510.5,2.9,
bank,FF,bank output,setup,u_bank0/win_data[149],flat,510.8,510.3,-0.5,
bank,FF,bank output,hold,u_bank1/ret_miss,flat,54.7,57.3,2.6,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,58.7,61.5,2.8,
bank,FF,bank output,hold,u_bank6/win_data[136],flat,66.9,70.8,3.9,
bank,FF,bank output,hold,u_bank6/win_data[239],flat,67.3,70.3,3.0,
bank,FF,bank output,hold,u_bank6/win_data[228],flat,67.3,71.7,4.4,
top,SS,fetch input,setup,fetch_req_va[47],routed top,238.0,241.7,3.7,
top,SS,fetch input,hold,fetch_req_va[47],routed top,106.6,107.4,0.8,
top,SS,fetch input,setup,fetch_req_va[31],routed top,238.7,242.4,3.7,
top,SS,fetch input,hold,fetch_req_va[31],routed top,105.9,106.6,0.7,
top,SS,fetch output,setup,fetch_rsp_replay,routed top,156.8,156.5,-0.3,
top,SS,fetch output,hold,fetch_rsp_replay,routed top,388.6,392.6,4.0,
top,SS,fetch output,setup,fetch_rsp_data[60],routed top,171.5,171.2,-0.3,
top,SS,fetch output,hold,fetch_rsp_data[60],routed top,368.6,372.6,4.0,
top,SS,fill input,setup,fill_valid,routed top,282.7,286.3,3.6,
top,SS,fill input,hold,fill_valid,routed top,147.6,148.5,0.9,
top,SS,fill input,setup,fill_data[13],routed top,291.1,294.8,3.7,
top,SS,fill input,hold,fill_data[13],routed top,143.4,144.1,0.7,
top,SS,fill output,setup,fill_credit,routed top,449.5,449.2,-0.3,
top,SS,fill output,hold,fill_credit,routed top,179.0,183.0,4.0,
top,SS,snoop input,setup,snoop_addr[15],routed top,274.1,277.8,3.7,
top,SS,snoop input,hold,snoop_addr[15],routed top,162.1,162.8,0.7,
top,SS,snoop input,setup,snoop_addr[1],routed top,280.6,284.2,3.6,
top,SS,snoop input,hold,snoop_addr[1],routed top,161.2,161.9,0.7,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,409.3,409.0,-0.3,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,219.8,223.8,4.0,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,457.9,457.6,-0.3,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,172.5,176.5,4.0,
top,SS,ITLB tag input,setup,itlb_ptag[3],routed top,193.7,197.4,3.7,
top,SS,ITLB tag input,hold,itlb_ptag[3],routed top,97.2,97.9,0.7,
top,SS,ITLB tag input,setup,itlb_ptag[26],routed top,195.6,199.3,3.7,
top,SS,ITLB tag input,hold,itlb_ptag[26],routed top,104.7,105.4,0.7,
top,SS,AXI input,setup,s_axi_araddr[11],routed top,533.5,537.1,3.6,
top,SS,AXI input,hold,s_axi_araddr[11],routed top,89.8,90.5,0.7,
top,SS,AXI input,setup,s_axi_araddr[10],routed top,533.8,537.4,3.6,
top,SS,AXI input,hold,s_axi_araddr[10],routed top,91.0,91.7,0.7,
top,SS,AXI output,setup,s_axi_rdata[1],routed top,1180.1,1179.7,-0.4,
top,SS,AXI output,hold,s_axi_rdata[1],routed top,154.8,158.7,3.9,
top,SS,AXI output,setup,s_axi_rdata[5],routed top,1187.0,1186.7,-0.3,
top,SS,AXI output,hold,s_axi_rdata[5],routed top,152.2,156.2,4.0,
top,FF,fetch input,setup,fetch_req_va[5],routed top,390.0,391.5,1.5,
top,FF,fetch input,hold,fetch_req_va[5],routed top,46.0,46.2,0.2,
top,FF,fetch input,setup,fetch_req_va[4],routed top,392.3,393.8,1.5,
top,FF,fetch input,hold,fetch_req_va[4],routed top,45.0,45.3,0.3,
top,FF,fetch output,setup,fetch_rsp_data[23],routed top,343.1,342.9,-0.2,
top,FF,fetch output,hold,fetch_rsp_data[23],routed top,217.7,219.4,1.7,
top,FF,fetch output,setup,fetch_rsp_data[60],routed top,351.6,351.4,-0.2,
top,FF,fetch output,hold,fetch_rsp_data[60],routed top,213.2,214.8,1.6,
top,FF,fill input,setup,fill_valid,routed top,480.4,482.0,1.6,
top,FF,fill input,hold,fill_valid,routed top,66.9,67.1,0.2,
top,FF,fill input,setup,fill_data[13],routed top,482.0,483.6,1.6,
top,FF,fill input,hold,fill_data[13],routed top,67.6,67.8,0.2,
top,FF,fill output,setup,fill_credit,routed top,565.2,565.0,-0.2,
top,FF,fill output,hold,fill_credit,routed top,86.7,88.4,1.7,
top,FF,snoop input,setup,snoop_addr[15],routed top,489.7,491.3,1.6,
top,FF,snoop input,hold,snoop_addr[15],routed top,60.4,60.6,0.2,
top,FF,snoop input,setup,snoop_addr[1],routed top,490.5,492.0,1.5,
top,FF,snoop input,hold,snoop_addr[1],routed top,58.8,59.0,0.2,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,531.3,531.1,-0.2,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,116.2,117.8,1.6,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,568.7,568.5,-0.2,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,82.7,84.4,1.7,
top,FF,ITLB tag input,setup,itlb_ptag[26],routed top,344.7,346.3,1.6,
top,FF,ITLB tag input,hold,itlb_ptag[26],routed top,40.9,41.1,0.2,
top,FF,ITLB tag input,setup,itlb_ptag[5],routed top,345.8,347.4,1.6,
top,FF,ITLB tag input,hold,itlb_ptag[5],routed top,39.9,40.1,0.2,
top,FF,AXI input,setup,s_axi_araddr[11],routed top,953.5,955.0,1.5,
top,FF,AXI input,hold,s_axi_araddr[11],routed top,35.4,35.6,0.2,
top,FF,AXI input,setup,s_axi_araddr[3],routed top,953.5,955.1,1.6,
top,FF,AXI input,hold,s_axi_araddr[3],routed top,38.5,38.7,0.2,
top,FF,AXI output,setup,s_axi_rdata[1],routed top,1288.6,1288.4,-0.2,
top,FF,AXI output,hold,s_axi_rdata[1],routed top,68.1,69.7,1.6,
top,FF,AXI output,setup,s_axi_rdata[5],routed top,1290.5,1290.2,-0.3,
top,FF,AXI output,hold,s_axi_rdata[5],routed top,66.6,68.3,1.7,
